#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vsim.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// +saif_file=, +saif_from_ns= and +saif_to_ns= take the activity of one window, and the run
// stops at its end
static uint64_t plusarg_ns(VerilatedContext& context, const char* name) {
  const std::string match = context.commandArgsPlusMatch(name);
  if (match.empty()) {
    std::fprintf(stderr, "error: +%s missing\n", name);
    std::exit(2);
  }
  return std::strtoull(match.c_str() + std::string(name).size() + 1, nullptr, 10);
}

int main(int argc, char** argv) {
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const auto top = std::make_unique<Vsim>(context.get());

  const std::string file_match = context->commandArgsPlusMatch("saif_file=");
  if (file_match.empty()) {
    std::fprintf(stderr, "error: +saif_file= missing\n");
    return 2;
  }
  const std::string file = file_match.substr(std::string("+saif_file=").size());

  // context time is in the 1 ps precision of the bench
  const uint64_t from = plusarg_ns(*context, "saif_from_ns=") * 1000;
  const uint64_t to = plusarg_ns(*context, "saif_to_ns=") * 1000;
  if (to <= from) {
    std::fprintf(stderr, "error: empty window\n");
    return 2;
  }

  // the file counts time from the start of the window, because the writer takes its
  // duration from zero
  VerilatedSaifC saif;
  top->trace(&saif, 99);
  bool open = false;
  bool complete = false;
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (!open && now >= from) {
      saif.open(file.c_str());
      open = true;
    }
    if (open)
      saif.dump(now - from);
    if (now >= to) {
      complete = true;
      break;
    }
    if (!top->eventsPending())
      break;
    const uint64_t next = top->nextTimeSlot();
    if (open && next > to) {
      context->time(to);
      saif.dump(to - from);
      complete = true;
      break;
    }
    context->time(next);
  }
  if (open)
    saif.close();
  top->final();

  if (!complete) {
    std::printf("error: the run ended at %llu ps, before the window end at %llu ps\n",
                static_cast<unsigned long long>(context->time()), static_cast<unsigned long long>(to));
    return 1;
  }
  std::printf("SAIF window %llu to %llu ns written to %s\n", static_cast<unsigned long long>(from / 1000),
              static_cast<unsigned long long>(to / 1000), file.c_str());
  return 0;
}
