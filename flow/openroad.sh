#!/bin/bash
# usage: flow/openroad.sh SCRIPT, from the project root
#
# OpenROAD orders some of its work by memory address, so a stage writes the same database only where
# every string in the process is the same. Tcl turns each file name into an absolute path with links
# resolved, so the checkout and the build folder are mounted at fixed paths in a mount namespace of
# the run's own, the environment holds only the names below, and address randomization is off.
set -eu -o pipefail

binary=$(command -v openroad) || { echo "openroad.sh: no openroad on PATH"; exit 1; }
arch=$(command -v setarch) || { echo "openroad.sh: no setarch on PATH"; exit 1; }
command -v unshare > /dev/null || { echo "openroad.sh: no unshare on PATH"; exit 1; }

fixed=/tmp/carillon-flow
build_dir=${FLOW_BUILD:-build/flow}
mkdir -p "$fixed/root" "$fixed/build" "$build_dir"
real_root=$(pwd -P)
real_build=$(cd "$build_dir" && pwd -P)

# the kit, the platform, the thread count, the cell list and the stage settings, with paths into
# the build folder moved to its fixed mount
settings=()
for name in $(compgen -e); do
  case $name in
    PDK_ROOT | FLOW_HOME | NUM_THREADS | DONT_USE | TMPDIR | FLOW_* | ECO_* | EXTRACT_* | TX_* | CHECK_* | CLOCK_* | ROTATED_*)
      value=${!name}
      case $value in
        "$build_dir") value=$fixed/build ;;
        "$build_dir"/*) value=$fixed/build/${value#"$build_dir"/} ;;
      esac
      settings+=("$name=$value") ;;
  esac
done
[[ -v FLOW_BUILD ]] || settings+=("FLOW_BUILD=$fixed/build")

# a user other than root maps itself to root in a user namespace of its own to mount
namespace=(--mount --propagation private)
(( $(id -u) == 0 )) || namespace+=(--map-root-user)

exec unshare "${namespace[@]}" bash -c 'mount --bind "$1" "$2" && mount --bind "$3" "$4" && cd "$2" && shift 4 && exec "$@"' \
  mount "$real_root" "$fixed/root" "$real_build" "$fixed/build" \
  env -i PATH="$(dirname "$binary"):/usr/bin:/bin" LC_ALL=C "${settings[@]}" "$arch" "$(uname -m)" -R "$binary" -no_init -exit "$@"
