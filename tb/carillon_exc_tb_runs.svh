function automatic longint run_limit(input string name);
  case (name)
    "workload": return 1400000;
    "timer": return 3200000;
    "standby": return 1200000;
    "frames": return 1600000;
    "host_limits": return 600000;
    "reset_both": return 800000;
    "levels": return 1000000;
    default: return 600000;
  endcase
endfunction

// a write whose 48th edge falls a quarter period after the falling edge that starts cycle edge_cycle
task automatic write_at(input int address, input logic [31:0] value, input longint edge_cycle);
  real start = (edge_cycle + 0.25) * clk_period_ns - spi.edge48_offset_ns();
  if (start < $realtime)
    fail($sformatf("write to %02x cannot end at cycle %0d", address, edge_cycle));
  else
    #(start - $realtime);
  reg_write(address, value);
endtask

function automatic logic [31:0] reset_value(input int address);
  case (address)
    ID: return 32'h43455843;
    ITERATIONS: return 32'd32;
    PEAK_SQ: return 32'hFFFFFFFF;
    default: return 32'h0;
  endcase
endfunction

function automatic logic [31:0] field_mask(input int address);
  case (address)
    ITERATIONS: return 32'h3F;
    CARRIER: return 32'hFFFF;
    PULL_SHIFT: return 32'hF;
    PPS_PHASE: return 32'hFFFFF;
    default: return 32'hFFFFFFFF;
  endcase
endfunction

task automatic expect_host_ready_bound(input longint bound_cycles, input string what);
  if (host.longest_low_ns > bound_cycles * clk_period_ns)
    fail($sformatf("%s: host_ready low for %.0f ns, ending at %.0f ns, over %0d cycles", what,
                   host.longest_low_ns, host.longest_low_end_ns, bound_cycles));
endtask

task automatic expect_position(input int expected, input string what);
  reg_expect(FRAME_POSITION, 32'(expected % FRAME_BLOCKS), what);
endtask

// workload: frame 0, two symbols at 32 iterations, streamed and compared
task automatic run_workload();
  longint strobe_first;
  longint strobe_stream;
  longint strobe_next;
  longint early_first;
  longint late_first;
  longint early_streaming;
  longint late_streaming;
  longint early_zero;
  longint late_zero;

  start_up(10.0);
  load_registers(WORKLOAD);
  fill_frame(10.0, 1'b1);
  expect_position(0, "frame ready");
  host_period_ns = 40.0;
  host.restart_watch();

  // audio 1 is the period's second audio block, so it waits for the strobe and is written while
  // the mapper reads symbol 0; block 0 of frame 1 follows it
  push_audio(1);
  push_coded(0, CODED);
  control_value = RUN;
  strobe_soon(1000, strobe_first);
  wait_until(strobe_first);
  loop_span(strobe_first, 600000, early_first, late_first);
  expect_state(STREAMING, 1'b0, "before the first streaming strobe");

  // the stream starts right after the first loop, so a late composite would show at once
  // the second loop runs with ITERATIONS above 32, which must act as 32
  reg_write(ITERATIONS, 32'd63);
  push_audio(2);
  push_coded(1, CODED);
  strobe_soon(100, strobe_stream);
  strobe_next = strobe_stream + SYMBOL_CYCLES;
  stream_from(strobe_stream);
  fork
    begin
      expect_samples(strobe_stream, WORKLOAD, 1'b0, 0, 0, POSITIONS, 1'b1);
      expect_samples(strobe_next, WORKLOAD, 1'b0, 1, 0, 64, 1'b0);
    end
  join_none
  wait_until(strobe_stream);
  loop_span(strobe_stream, SYMBOL_CYCLES - 1000, early_streaming, late_streaming);
  expect_state(STREAMING, 1'b1, "while symbol 0 streams");

  // symbols 0 and 1 keep the CARRIER copies of their own loops, and the next loop runs no iteration
  reg_write(CARRIER, registers_workload[3] ^ 32'h0000_5A5A);
  reg_write(ITERATIONS, 32'd0);
  push_coded(2, CODED);
  push_audio(3);
  wait_until(strobe_next);
  loop_span(strobe_next, 100000, early_zero, late_zero);
  wait_until(strobe_next + SLOT_CYCLES * 65 + 20);
  expect_sticky(6'd0, "after two streamed symbols");
  expect_host_ready_bound(SYMBOL_CYCLES, "workload");

  note($sformatf("loop at 32 iterations, output stopped: %0d to %0d cycles, composite complete %0d cycles after its strobe",
                 early_first, late_first, strobe_stream - strobe_first));
  note($sformatf("loop at 32 iterations, output streaming: %0d to %0d cycles", early_streaming, late_streaming));
  note($sformatf("loop at 0 iterations: %0d to %0d cycles", early_zero, late_zero));
  $display("FIGURE symbol_cycles %0d", late_streaming);
  $display("FIGURE iteration_cycles %0d", (late_streaming - early_zero + 31) / 32);

  // the peak workload for power: the loop at 32 iterations with symbol 0 streaming
  $display("FIGURE peak_from_ns %0d", longint'(cycle_time(strobe_stream)));
  $display("FIGURE peak_to_ns %0d", longint'(cycle_time(strobe_stream + early_streaming)));
endtask

// spi: reset values, access, short frames, write 1 to clear, shadow timing
task automatic run_spi();
  logic [31:0] value;
  logic [31:0] ignored;
  int results [32];
  longint strobe;
  longint earliest_none;
  longint latest_none;
  longint earliest_two;
  longint latest_two;
  longint earliest_again;
  longint latest_again;
  int rw [6];

  rw = '{ITERATIONS, PEAK_SQ, FLOOR_SQ, CARRIER, PULL_SHIFT, PPS_PHASE};
  start_up(40.0);

  // every address after reset
  for (int address = 0; address < 128; address++)
    reg_expect(address, reset_value(address), "reset value");

  // patterns through every writable register, read back after all are written
  for (int pattern = 0; pattern < 5; pattern++) begin
    logic [31:0] data [6];
    for (int index = 0; index < 6; index++) begin
      case (pattern)
        0: data[index] = 32'hFFFFFFFF;
        1: data[index] = 32'h55555555;
        2: data[index] = 32'hAAAAAAAA;
        3: data[index] = $urandom;
        default: data[index] = 32'h0;
      endcase
      reg_write(rw[index], data[index]);
    end
    for (int index = 0; index < 6; index++)
      reg_expect(rw[index], data[index] & field_mask(rw[index]), $sformatf("pattern %0d", pattern));
  end

  // CONTROL fields
  reg_write(CONTROL, RUN);
  reg_expect(CONTROL, RUN, "RUN set");
  reg_write(CONTROL, 32'hFFFFFFF0);
  reg_expect(CONTROL, 32'h0, "unused CONTROL bits");
  reg_write(CONTROL, PPS_SYNC);
  reg_expect(CONTROL, PPS_SYNC, "PPS_SYNC armed");
  pps_pulse(strobe);
  wait_cycles(20);
  reg_expect(CONTROL, 32'h0, "PPS_SYNC after the phase was taken");

  // read-only registers and unused addresses ignore writes
  read_status(value);
  reg_write(ID, 32'h0);
  reg_write(FRAME_POSITION, 32'hFF);
  reg_write(BIST_RESULT, 32'h7FF);
  reg_write(STATUS, 32'hFFFFFFC0);
  for (int address = 'h0B; address < 128; address++)
    reg_write(address, 32'hFFFFFFFF);
  for (int address = 'h0B; address < 128; address++)
    reg_expect(address, 32'h0, "unused address after a write");
  reg_expect(ID, 32'h43455843, "ID after a write");
  reg_expect(FRAME_POSITION, 32'h0, "FRAME_POSITION after a write");
  reg_expect(BIST_RESULT, 32'h0, "BIST_RESULT after a write");
  reg_expect(STATUS, value, "STATUS after writes to its state bits");
  reg_expect(PPS_PHASE, 32'h0, "PPS_PHASE after writes to unused addresses");

  // frames of fewer than 48 edges write nothing, and edges after the 48th are ignored
  reg_write(FLOOR_SQ, 32'h12345678);
  foreach (results[index]) results[index] = 0;
  for (int index = 0; index < 7; index++) begin
    int edges = (index == 0) ? 1 : (index == 1) ? 8 : (index == 2) ? 16 : (index == 3) ? 17 :
                (index == 4) ? 32 : (index == 5) ? 40 : 47;
    spi.transfer({1'b1, 7'(FLOOR_SQ)}, 32'hCAFE0000 | edges, edges, ignored);
    reg_expect(FLOOR_SQ, 32'h12345678, $sformatf("after a write frame of %0d edges", edges));
  end
  spi.transfer({1'b0, 7'(ID)}, 32'h0, 20, ignored);
  reg_expect(ID, 32'h43455843, "after a read frame of 20 edges");
  spi.transfer({1'b1, 7'(FLOOR_SQ)}, 32'hFFFFFFFF, 49, ignored);
  reg_expect(FLOOR_SQ, 32'hFFFFFFFF, "after a write frame of 49 edges");
  spi.transfer({1'b1, 7'(FLOOR_SQ)}, 32'h7FFFFFFE, 64, ignored);
  reg_expect(FLOOR_SQ, 32'h7FFFFFFE, "after a write frame of 64 edges");
  spi.transfer({1'b0, 7'(PEAK_SQ)}, 32'h0, 60, value);
  if (value !== 32'h0)
    fail($sformatf("read frame of 60 edges gave %08x", value));

  // write 1 to clear, with PPS_ERROR from an edge off the 180,000-cycle step
  sticky_may = 6'b000001;
  pps_pulse(strobe);
  wait_cycles(20);
  expect_sticky(6'b000001, "pps off its step");
  if (alarm !== 1'b1)
    fail("alarm low with PPS_ERROR set");
  reg_write(STATUS, 32'h0);
  expect_sticky(6'b000001, "write of 0 to STATUS");
  reg_write(STATUS, 32'hFFFFFFFE);
  expect_sticky(6'b000001, "write of 1 to every other STATUS bit");
  clear_sticky(6'b000001);

  // a pps event in the cycles around a clearing write, where an event at or after the write must stay set
  for (int offset = -8; offset <= 10; offset++) begin
    longint edge48 = cycle + 500;
    fork
      write_at(STATUS, 32'h1, edge48);
      pps_pulse_at(edge48 + offset);
    join
    read_status(value);
    results[offset + 8] = value[PPS_ERROR];
    wait_cycles(40);
  end
  for (int offset = -8; offset <= 10; offset++) begin
    if (offset <= -2 && results[offset + 8] != 0)
      fail($sformatf("PPS_ERROR from an edge %0d cycles before the clearing write's 48th edge survives", -offset));
    if (offset >= 3 && results[offset + 8] != 1)
      fail($sformatf("PPS_ERROR from an edge %0d cycles after the clearing write's 48th edge is lost", offset));
    if (offset > -8 && results[offset + 8] < results[offset + 7])
      fail($sformatf("clearing write against pps: set at offset %0d, clear at %0d", offset - 1, offset));
  end
  clear_sticky(6'b000001);
  sticky_may = '0;

  // shadow copies: ITERATIONS written at or after a strobe counts from the next loop
  load_registers(ZERO);
  fill_frame(10.0, 1'b1);
  host_period_ns = 10.0;
  control_value = RUN;
  strobe_soon(8000, strobe);
  write_at(ITERATIONS, 32'd2, strobe - 3);
  wait_until(strobe);
  loop_span(strobe, 100000, earliest_none, latest_none);
  push_coded(0, CODED);
  push_audio(1);

  // RUN written twice between strobes keeps the last value, here 0
  set_control(RUN);
  set_control(32'h0);
  strobe_soon(3000, strobe);
  wait_until(strobe + 2000);
  expect_state(LOOP_RUNNING, 1'b0, "strobe with RUN written 1 then 0");
  push_coded(1, CODED);
  push_audio(2);

  // 0 then 1: the loop starts, and runs the two iterations written before the last strobe
  set_control(32'h0);
  set_control(RUN);
  strobe_soon(3000, strobe);
  wait_until(strobe);
  loop_span(strobe, 200000, earliest_two, latest_two);
  if (earliest_two - latest_none < 10000)
    fail($sformatf("loop after ITERATIONS 2 takes %0d to %0d cycles, with 0 it took %0d to %0d", earliest_two,
                   latest_two, earliest_none, latest_none));
  push_coded(2, CODED);
  push_audio(3);
  set_control(32'h0);
  strobe_soon(3000, strobe);
  wait_until(strobe + 200);
  push_coded(3, CODED);
  push_audio(4);

  // a write applied before the strobe is seen by it
  control_value = RUN;
  strobe_soon(6000, strobe);
  write_at(ITERATIONS, 32'd0, strobe - 9);
  wait_until(strobe);
  loop_span(strobe, 200000, earliest_again, latest_again);
  if (earliest_two - latest_again < 10000)
    fail($sformatf("loop after ITERATIONS 0 written before its strobe takes %0d to %0d cycles", earliest_again,
                   latest_again));
  set_control(32'h0);
  expect_no_samples("loops that never stream");
  expect_sticky(6'd0, "end of spi");
endtask

// host port at 25 MHz: drops, slips, waits, late blocks and the host sent alone
task automatic run_host_limits();
  logic [31:0] value;
  logic [31:0] position;
  longint strobe_loop;
  longint strobe_stream;
  logic [63:0] last_word;
  logic [15:0] carrier_level;

  start_up(40.0);
  load_registers(WORKLOAD);
  host.gap_percent = 25;

  // before alignment coded blocks are dropped and the host is not held off
  push_coded(5, CODED);
  push_coded(6, CODED);
  push_coded(7, CODED);
  wait_host_drained(20000, "unaligned blocks");
  if (host.longest_low_ns > 0.0 || host_ready !== 1'b1)
    fail("host held off while the frame is not aligned");
  expect_state(FRAME_ALIGNED, 1'b0, "coded blocks before a frame-start block");

  // unknown types are dropped up to the next host_sof
  push_other(4'h0, 40);
  push_other(4'hF, 150);
  push_other(4'h5, 3);

  // a frame-start block at another block index slips the frame and aligns it again
  push_coded(0, FRAME_START);
  push_coded(1, CODED);
  push_coded(2, CODED);
  wait_host_drained(20000, "first alignment");
  expect_state(FRAME_ALIGNED, 1'b1, "after a frame-start block");
  sticky_may = 6'b010000;
  push_coded(0, FRAME_START);
  wait_host_drained(20000, "second alignment");
  expect_sticky(6'b010000, "frame-start block at block 3");
  clear_sticky(6'b010000);
  sticky_may = '0;

  // the rest of frame 0 with an unknown block and a block ended by host_sof
  for (int block = 1; block < FRAME_BLOCKS - 1; block++) begin
    if (block == 24)
      host.gap_percent = 0;
    if (block == 40)
      push_other(4'h9, 30);
    if (block == 100)
      push_coded(block, CODED, 37);
    push_coded(block, CODED);
  end
  push_coded(FRAME_BLOCKS - 1, CODED, 143);
  wait_host_drained(300000, "frame 0 but one nibble");
  wait_cycles(40);
  expect_state(FRAME_READY, 1'b0, "one nibble before the end of frame 0");
  last_word = frame_words[FRAME_BLOCKS * BLOCK_WORDS - 1];
  host.push(1'b0, last_word[3:0]);
  wait_host_drained(1000, "last nibble of frame 0");
  wait_cycles(40);
  expect_state(FRAME_READY, 1'b1, "after the last nibble of frame 0");
  expect_position(0, "frame ready");

  // audio 0: a block ended by host_sof, then 600 of its nibbles before the loop starts
  // Samples 7 and 8 are set to minus CARRIER, so the host alone is y = (0, 0) at positions 28 to 32.
  // Positions 0 to 23 take samples 0 to 6 only and keep their vectors.
  host.gap_percent = 25;
  carrier_level = -16'(register_value(WORKLOAD, CARRIER - ITERATIONS));
  push_audio_part(0, 0, 300, 1'b1, 7, 2, carrier_level);
  push_audio_part(0, 0, 600, 1'b1, 7, 2, carrier_level);
  wait_host_drained(20000, "audio 0 in part");
  sticky_may = 6'b000100;
  control_value = RUN;
  strobe_soon(2000, strobe_loop);
  wait_until(strobe_loop + 200);
  expect_sticky(6'b000100, "loop started with 600 of 1,080 audio nibbles");
  clear_sticky(6'b000100);

  // the rest of audio 0 goes to its own slot and audio 1 is this period's block
  // audio 2 waits for the next strobe, and block 0 of frame 1 behind it is late
  push_audio_part(0, 600, 480, 1'b0);
  push_audio(1);
  push_audio(2);
  push_coded(0, CODED);
  begin
    longint deadline = cycle + 60000;
    while (host.low_now_ns() < 3000 * clk_period_ns && cycle < deadline)
      wait_cycles(200);
  end
  if (host.pending() < 1081 + 145 - 40)
    fail($sformatf("second audio block of a period not held: %0d nibbles queued", host.pending()));
  sticky_may = 6'b001010;
  strobe_soon(300, strobe_stream);
  stream_from(strobe_stream);
  wait_until(strobe_stream - 4);
  if (host_ready !== 1'b0)
    fail("host_ready high before the strobe that frees the second audio block");
  wait_until(strobe_stream + 300);
  if (host_ready !== 1'b1 && host.pending() > 1000)
    fail("second audio block still held 300 cycles after the strobe");
  fork
    begin
      expect_samples(strobe_stream, WORKLOAD, 1'b1, 0, 0, 24, 1'b1);
      skip_samples(strobe_stream, 28);
      expect_samples(strobe_stream, ORIGIN, 1'b1, 0, 28, 5, 1'b0);
    end
  join_none
  expect_sticky(6'b001010, "composite not ready and block 0 of frame 1 late at the streaming strobe");
  clear_sticky(6'b001010);

  // every strobe takes a symbol, whether or not a loop could start
  wait_host_drained(40000, "audio 2 and block 0 of frame 1");
  reg_read(FRAME_POSITION, position);
  if (position !== 32'd2)
    fail($sformatf("frame position %0d after two strobes", position));
  wait_until(strobe_stream + SLOT_CYCLES * 34 + 20);
  expect_sticky(6'd0, "end of host_limits");
  expect_host_ready_bound(SYMBOL_CYCLES, "host_limits");
endtask

// frames: frame 1 at one block a symbol, with the symbol period shortened by pps loads in standby
task automatic run_frames();
  longint strobe;
  longint previous;
  longint longest;
  longint loop_early;
  longint loop_late;
  int position;

  start_up(10.0);
  load_registers(QUICK);
  fill_frame(10.0, 1'b0);
  host_period_ns = 40.0;
  host.restart_watch();
  previous = cycle;
  longest = 0;

  // block s of frame 1 waits in the FIFO for the strobe that frees symbol s
  for (int block = 0; block < FRAME_BLOCKS; block++) begin
    if (block == 64) begin
      host.gap_percent = 25;
      push_other(4'hC, 20);
      push_coded(block, CODED, 70);
    end
    push_coded(block, CODED);
    strobe_soon((block == 65) ? 2000 : 300, strobe);
    wait_until(strobe);
    if (block == 65)
      host.gap_percent = 0;
    if (block > 0 && strobe - previous > longest)
      longest = strobe - previous;
    previous = strobe;
    if (block % 64 == 63)
      expect_position(block + 1, $sformatf("strobe %0d", block + 1));
  end
  wait_host_drained(5000, "frame 1");
  expect_position(0, "frame 1 symbol 0 next");
  expect_host_ready_bound(longest + 200, "frame 1");
  note($sformatf("frame 1 took %0d strobes, at most %0d cycles apart", FRAME_BLOCKS, longest));

  // symbol 0 of frame 1, mapped through the interleaver applied twice
  push_audio(0);
  wait_host_drained(40000, "audio 0");
  push_audio(1);
  push_coded(0, CODED);
  control_value = RUN;
  strobe_soon(500, strobe);
  wait_until(strobe);
  loop_span(strobe, 100000, loop_early, loop_late);
  wait_host_drained(40000, "audio 1 and block 0 of frame 2");
  strobe_soon(300, strobe);
  stream_from(strobe);
  expect_samples(strobe, QUICK, 1'b0, 0, 0, 64, 1'b1);
  expect_sticky(6'd0, "end of frames");

  restart(10.0);
  strobe_edge_sweep();
endtask

// frame completion and realignment in the cycles around a strobe

// the next host_clk edge at least ahead_ns away that lies a quarter to 0.6 of a clk period after a
// rising edge of clk, so that the FIFO's synchronizer takes a nibble of that edge at a known edge
function automatic real host_edge_clear_of_clk(input real ahead_ns);
  real edge_ns = host_edge_ns[$];
  real phase;
  do begin
    edge_ns += host_period_ns;
    phase = edge_ns / clk_period_ns - 0.5 - $floor(edge_ns / clk_period_ns - 0.5);
  end while (edge_ns < $realtime + ahead_ns || phase < 0.25 || phase > 0.6);
  return edge_ns;
endfunction

// places a strobe lead cycles after the cycle of a host_clk edge, and returns between the two
// edges before it, so that the first nibble pushed then is taken at that edge
task automatic strobe_after_host_edge(input int lead, output longint strobe);
  real edge_ns = host_edge_clear_of_clk(8000.0);
  strobe = cycle_of(edge_ns) + lead;
  reg_write(PPS_PHASE, SYMBOL_CYCLES - 200);
  reg_write(CONTROL, control_value | PPS_SYNC);
  pps_pulse_at(strobe - 203);
  #(edge_ns - 1.5 * host_period_ns - $realtime);
endtask

task automatic read_position(output logic [31:0] status, output int position);
  logic [31:0] value;
  read_status(status);
  reg_read(FRAME_POSITION, value);
  position = int'(value);
endtask

// a soft reset ends a stream at once, where a stop strobe would take a whole symbol, and leaves the
// frame unaligned
task automatic stop_by_soft_reset(input string what);
  logic [31:0] value;
  tx.quiet_until = cycle + 400;
  reg_write(CONTROL, RUN | SOFT_RESET);
  control_value = 0;
  wait_cycles(64);
  tx.park_check = 1'b1;
  tx.forget();
  wait_ready(160, what);
  read_status(value);
  if (value[STREAMING] || value[LOOP_RUNNING] || value[FRAME_ALIGNED])
    fail($sformatf("%s: STATUS %08x after the soft reset", what, value));
  push_coded(0, FRAME_START);
  wait_host_drained(20000, what);
endtask

// Frame 0 is completed by its last nibble, taken lead cycles before a strobe with RUN set. That
// strobe either counts the frame and starts symbol 0, or leaves the position at 0 for the next
// strobe to start symbol 0. Symbol 0 must then be the symbol streamed.
task automatic last_nibble_before_strobe(input int lead, output bit counted);
  string what = $sformatf("last nibble of frame 0 %0d cycles before a strobe", lead);
  logic [63:0] last_word = frame_words[FRAME_BLOCKS * BLOCK_WORDS - 1];
  logic [31:0] value;
  int position;
  longint strobe;
  longint early;
  longint late;

  // audio 0 goes first, since its host_sof would end the unfinished block
  push_audio(0);
  for (int block = 1; block < FRAME_BLOCKS - 1; block++)
    push_coded(block, CODED);
  push_coded(FRAME_BLOCKS - 1, CODED, 143);
  wait_host_drained(400000, what);
  expect_state(FRAME_READY, 1'b0, what);

  set_control(RUN);
  strobe_after_host_edge(lead, strobe);
  host.push(1'b0, last_word[3:0]);
  wait_until(strobe + 1);
  read_position(value, position);
  counted = value[LOOP_RUNNING];
  note($sformatf("%s: STATUS %08x, position %0d", what, value, position));
  if (!value[FRAME_READY])
    fail($sformatf("%s: frame not ready after the strobe (STATUS %08x)", what, value));
  else if (position != (counted ? 1 : 0))
    fail($sformatf("%s: position %0d %s a loop (STATUS %08x)", what, position, counted ? "with" : "without", value));

  // not counted: the next strobe starts symbol 0, with audio 0 sent again for its loop slot
  if (!counted) begin
    push_audio(0);
    wait_host_drained(40000, what);
    strobe_soon(300, strobe);
    wait_until(strobe + 1);
    read_position(value, position);
    if (!value[LOOP_RUNNING] || position != 1)
      fail($sformatf("%s, next strobe: STATUS %08x with position %0d", what, value, position));
  end

  push_audio(1);
  push_coded(0, CODED);
  loop_span(strobe, 100000, early, late);
  wait_host_drained(40000, what);
  strobe_soon(300, strobe);
  stream_from(strobe);
  expect_samples(strobe, ZERO, 1'b0, 0, 0, 8, 1'b1);
  stop_by_soft_reset(what);
endtask

// A frame-start block at block 1 of frame 1 has its type nibble taken lead cycles before a strobe.
// Either the frame is realigned first and no loop starts, or, with RUN set, the loop starts and the
// block is stored in sequence, never both. While stopped the frame is always realigned.
task automatic frame_start_before_strobe(input int lead, input bit run, output bit realigned);
  string what = $sformatf("frame-start block %0d cycles before a strobe with RUN %0d", lead, run);
  logic [31:0] value;
  int position;
  longint strobe;
  longint early;
  longint late;

  // frame 0 whole, symbols 0 and 1 taken in standby and block 0 of frame 1 written
  for (int block = 1; block < FRAME_BLOCKS; block++)
    push_coded(block, CODED);
  wait_host_drained(400000, what);
  expect_position(0, what);
  set_control(32'h0);
  strobe_soon(300, strobe);
  push_coded(0, CODED);
  wait_until(strobe + 20);
  strobe_soon(300, strobe);
  wait_until(strobe + 20);
  push_audio(2);
  wait_host_drained(40000, what);
  read_position(value, position);
  if (!value[FRAME_READY] || value[LOOP_RUNNING] || position != 2)
    fail($sformatf("%s, before: STATUS %08x with position %0d", what, value, position));

  // the block's lateness at the strobe depends on the order taken, so BLOCK_LATE is not judged
  if (run)
    set_control(RUN);
  sticky_may = 6'b011000;
  strobe_after_host_edge(lead, strobe);
  push_coded(0, FRAME_START);
  wait_until(strobe + 1);
  read_position(value, position);
  realigned = !value[FRAME_READY];
  note($sformatf("%s: STATUS %08x, position %0d", what, value, position));
  if (!value[FRAME_SLIP] || !value[FRAME_ALIGNED])
    fail($sformatf("%s: no slip or no alignment (STATUS %08x)", what, value));
  if (realigned && value[LOOP_RUNNING])
    fail($sformatf("%s: a loop started on the realigned frame (STATUS %08x, position %0d)", what, value, position));
  else if (realigned ? position != 0 : (!run || !value[LOOP_RUNNING] || position != 3))
    fail($sformatf("%s: STATUS %08x with position %0d", what, value, position));
  wait_host_drained(20000, what);

  // realigned: the next strobe starts nothing and streams nothing
  // in sequence: the next strobe streams symbol 2
  if (realigned) begin
    strobe_soon(300, strobe);
    wait_until(strobe + 1);
    read_position(value, position);
    if (value[LOOP_RUNNING] || value[STREAMING] || value[FRAME_READY] || position != 0)
      fail($sformatf("%s, next strobe: STATUS %08x with position %0d", what, value, position));
    wait_until(strobe + 3 * SLOT_CYCLES);
    expect_no_samples(what);
  end else begin
    push_coded(2, CODED);
    push_audio(3);
    loop_span(strobe, 100000, early, late);
    wait_host_drained(40000, what);
    strobe_soon(300, strobe);
    stream_from(strobe);
    expect_samples(strobe, ZERO, 1'b0, 2, 0, 8, 1'b1);
    stop_by_soft_reset(what);
  end
  read_status(value);
  clear_sticky(value[5:0]);
  sticky_may = '0;
endtask

// Each lead is taken by a frame-start block with RUN set, by the last nibble of frame 0 and by a
// frame-start block in standby. Every case starts from a frame aligned at block 0, which the case
// before it leaves. A lead of 7 puts the last write of frame 0, and a lead of 6 the type nibble's
// exit from the FIFO, in the cycle before the strobe, so leads of 8 to 4 cover a few cycles on
// either side. Earlier nibbles must give the earlier outcome, and each sweep must show both.
task automatic strobe_edge_sweep();
  int leads [5];
  bit counted [5];
  bit realigned_running [5];
  bit realigned_stopped [5];

  leads = '{8, 7, 6, 5, 4};
  load_registers(ZERO);
  push_coded(0, FRAME_START);
  wait_host_drained(20000, "first frame-start block");
  foreach (leads[index]) begin
    frame_start_before_strobe(leads[index], 1'b1, realigned_running[index]);
    last_nibble_before_strobe(leads[index], counted[index]);
    frame_start_before_strobe(leads[index], 1'b0, realigned_stopped[index]);
  end

  foreach (leads[index]) begin
    if (!realigned_stopped[index])
      fail($sformatf("frame-start block %0d cycles before a strobe in standby: not realigned", leads[index]));
    if (index > 0 && counted[index] && !counted[index - 1])
      fail($sformatf("last nibble of frame 0: counted at a lead of %0d but not at %0d", leads[index],
                     leads[index - 1]));
    if (index > 0 && realigned_running[index] && !realigned_running[index - 1])
      fail($sformatf("frame-start block with RUN set: realigned at a lead of %0d but not at %0d", leads[index],
                     leads[index - 1]));
  end
  if (!counted[0] || counted[$size(leads) - 1])
    fail("last nibble of frame 0: the sweep does not cross the strobe");
  if (!realigned_running[0] || realigned_running[$size(leads) - 1])
    fail("frame-start block with RUN set: the sweep does not cross the strobe");
  expect_sticky(6'd0, "end of the strobe edge sweep");
endtask

// timer: phase taken only when armed and stopped, checks at the 180,000-cycle step, then the pps window
task automatic run_timer();
  longint edge_first;
  longint edge_check;
  longint strobe;
  longint early;
  longint late;

  start_up(10.0);
  load_registers(ZERO);

  // before a phase is taken pps is neither loaded nor checked
  pps_pulse(edge_check);
  wait_cycles(100);
  expect_sticky(6'd0, "pps before any phase");
  reg_expect(CONTROL, 32'h0, "no arm after an unarmed pps");
  fill_frame(10.0, 1'b0);
  host_period_ns = 40.0;
  expect_position(0, "frame ready");

  // a phase of 675,000 or more loads 0, so the strobe follows three cycles after the edge
  reg_write(PPS_PHASE, 32'd700000);
  reg_expect(PPS_PHASE, 32'd700000, "PPS_PHASE above the symbol");
  reg_write(CONTROL, PPS_SYNC);
  reg_expect(CONTROL, PPS_SYNC, "armed");
  pps_pulse(edge_first);
  strobe = edge_first + 3;
  wait_until(strobe + 200);
  expect_position(1, "strobe after the load");
  reg_expect(CONTROL, 32'h0, "arm cleared by the load");
  push_coded(0, CODED);

  // every later edge is checked against a step of 180,000, within two cycles
  pps_pulse_at(edge_first + 180000);
  wait_cycles(40);
  expect_sticky(6'd0, "pps 180,000 cycles on");
  pps_pulse_at(edge_first + 360002);
  wait_cycles(40);
  expect_sticky(6'd0, "pps 180,002 cycles on");
  sticky_may = 6'b000001;
  pps_pulse_at(edge_first + 540005);
  wait_cycles(40);
  expect_sticky(6'b000001, "pps 180,003 cycles on");
  clear_sticky(6'b000001);
  sticky_may = '0;

  // standby pulses have not moved the strobe
  wait_until(strobe + SYMBOL_CYCLES - 400);
  expect_position(1, "just before the second strobe");
  wait_until(strobe + SYMBOL_CYCLES + 50);
  expect_position(2, "just after the second strobe");
  push_coded(1, CODED);
  push_audio(2);

  // the check counts from the failed edge
  pps_pulse_at(edge_first + 720005);
  wait_cycles(40);
  expect_sticky(6'd0, "pps 180,000 cycles after the failed one");

  // leaving standby maps the symbol at the kept position
  control_value = RUN;
  strobe_soon(2000, strobe);
  push_coded(2, CODED);
  wait_until(strobe);
  loop_span(strobe, 100000, early, late);
  push_audio(3);
  wait_host_drained(60000, "audio of the next loop");
  strobe_soon(300, strobe);
  stream_from(strobe);
  expect_samples(strobe, ZERO, 1'b0, 2, 0, 16, 1'b1);
  expect_sticky(6'd0, "end of timer");

  restart(10.0);
  pps_window();
endtask

// standby: entered and left at several phases with the host streaming
task automatic run_standby();
  longint strobe_start;
  longint strobe_stop;
  longint strobe_exit;
  longint strobe_stream;
  longint strobe_end;
  longint edge_load;
  longint edge_running;
  longint early;
  longint late;
  longint stop_write;
  logic [31:0] value;
  logic [31:0] position;

  start_up(10.0);
  load_registers(ZERO);
  fill_frame(10.0, 1'b1);
  host_period_ns = 40.0;
  host.restart_watch();
  push_coded(0, CODED);
  push_audio(1);

  // stopped again at the strobe after the start strobe, before any streaming
  control_value = RUN;
  strobe_soon(1000, strobe_start);
  wait_until(strobe_start + 20);
  set_control(32'h0);
  loop_span(strobe_start, 100000, early, late);
  strobe_soon(2000, strobe_stop);
  wait_until(strobe_stop + 200);
  push_coded(1, CODED);
  push_audio(2);
  wait_until(strobe_stop + 3 * SLOT_CYCLES);
  expect_state(LOOP_RUNNING, 1'b0, "stopped before the first stream");
  expect_state(STREAMING, 1'b0, "stopped before the first stream");
  expect_no_samples("stopped before the first stream");

  // left with RUN applied a few cycles before the strobe that takes it
  pps_load(int'(SYMBOL_CYCLES - 20000), strobe_exit);
  write_at(CONTROL, RUN, strobe_exit - 12);
  control_value = RUN;
  wait_until(strobe_exit);
  loop_span(strobe_exit, 100000, early, late);
  push_coded(2, CODED);
  push_audio(3);
  wait_host_drained(60000, "audio of the next loop");
  strobe_soon(300, strobe_stream);
  edge_load = strobe_stream - 3 - 300;
  strobe_end = strobe_stream + SYMBOL_CYCLES;
  stream_from(strobe_stream);
  wait_until(strobe_stream);
  fork
    expect_samples(strobe_stream, ZERO, 1'b0, 2, 0, POSITIONS, 1'b1);
  join_none

  // armed while running: the edge is checked, not loaded, and the arm stays
  wait_until(strobe_stream + 100000);
  reg_write(CONTROL, RUN | PPS_SYNC);
  pps_pulse_at(edge_load + 180000);
  wait_cycles(40);
  reg_expect(CONTROL, RUN | PPS_SYNC, "armed while running, after a pps edge");
  expect_sticky(6'd0, "pps on its step while running");
  // a frame-start block while the output runs slips the frame, is stored as the next block and
  // keeps the position
  reg_read(FRAME_POSITION, position);
  sticky_may = 6'b010000;
  push_coded(3, FRAME_START);
  push_audio(4);
  wait_host_drained(40000, "frame-start block while running");
  wait_cycles(40);
  read_status(value);
  if (value[5:0] !== 6'b010000 || !value[FRAME_ALIGNED] || !value[FRAME_READY] || !value[STREAMING])
    fail($sformatf("frame-start block while running: STATUS %08x", value));
  reg_expect(FRAME_POSITION, position, "frame-start block while running");
  clear_sticky(6'b010000);
  sticky_may = '0;

  // RUN cleared in mid-symbol, taken at the next strobe
  stop_write = strobe_stream + 250000 + longint'($urandom_range(200000));
  wait_until(stop_write);
  reg_write(CONTROL, PPS_SYNC);
  control_value = 0;
  wait_until(strobe_end - 100);
  expect_state(STREAMING, 1'b1, "before the stop strobe");
  expect_park(strobe_end, strobe_end + 4 * SLOT_CYCLES);
  expect_state(STREAMING, 1'b0, "after the stop strobe");
  reg_expect(CONTROL, PPS_SYNC, "arm kept through the stop");

  // a new frame 0 while stopped, then leaving standby with RUN written well before the strobe
  host_period_ns = 10.0;
  sticky_may = 6'b011000;
  push_frame(0);
  push_audio(0);
  wait_host_drained(200000, "new frame 0");
  wait_cycles(40);
  read_status(value);
  if (!value[FRAME_READY] || !value[FRAME_SLIP])
    fail($sformatf("new frame-start block while stopped: STATUS %08x", value));
  clear_sticky(value[5:0]);
  sticky_may = '0;
  expect_position(0, "new frame ready");
  host_period_ns = 40.0;
  reg_write(CONTROL, RUN | PPS_SYNC);
  control_value = RUN;
  reg_write(PPS_PHASE, SYMBOL_CYCLES - 1000);
  pps_pulse(edge_load);
  strobe_start = strobe_after_load(edge_load, int'(SYMBOL_CYCLES - 1000));
  wait_cycles(20);
  reg_expect(CONTROL, RUN, "arm taken after the stop");
  push_coded(0, CODED);
  push_audio(1);
  wait_until(strobe_start);
  loop_span(strobe_start, 100000, early, late);
  wait_host_drained(60000, "audio of the next loop");
  strobe_soon(300, strobe_stream);
  stream_from(strobe_stream);
  expect_samples(strobe_stream, ZERO, 1'b0, 0, 0, 32, 1'b1);
  expect_sticky(6'd0, "end of standby");
  expect_host_ready_bound(SYMBOL_CYCLES, "standby");
endtask

// BIST_START swept across a strobe that would start a loop: exactly one of the two starts
// offsets run from late to early, so every BIST outcome is followed by a new frame, and the last
// step leaves frame 0 and audio 0 in place for the rest of the run
task automatic bist_start_sweep();
  int outcome [11];
  int position;
  bit audio_waiting;
  longint strobe;
  longint stop;
  longint early;
  longint late;
  logic [31:0] value;

  position = 0;
  audio_waiting = 1'b1;
  host_period_ns = 10.0;
  for (int step = 0; step < 11; step++) begin
    int offset = 1 - step;
    bit bist;
    bit loop;

    if (!audio_waiting) begin
      push_audio(1);
      wait_host_drained(20000, "audio before the swept strobe");
    end
    audio_waiting = 1'b0;
    control_value = RUN;
    strobe_soon(1000, strobe);
    write_at(CONTROL, RUN | BIST_START, strobe + offset);
    read_status(value);
    bist = value[BIST_BUSY];
    loop = value[LOOP_RUNNING] || value[STREAMING];
    outcome[step] = bist ? 1 : 0;
    note($sformatf("BIST_START with its 48th edge %0d cycles from the strobe: %s", offset,
                   (bist && loop) ? "BIST and loop" : bist ? "BIST" : loop ? "loop" : "neither"));
    if (bist == loop)
      fail($sformatf("BIST_START %0d cycles from a start strobe: BIST_BUSY %b, loop %b (STATUS %08x)", offset,
                     bist, loop, value));

    if (bist) begin
      // RUN stays set, and no loop starts before a new frame
      do begin
        read_status(value);
      end while (!value[BIST_DONE] && cycle < strobe + 20000);
      if (!value[BIST_DONE] || value[LOOP_RUNNING] || value[STREAMING] || value[FRAME_ALIGNED])
        fail($sformatf("after BIST at offset %0d: STATUS %08x", offset, value));
      reg_expect(BIST_RESULT, 32'h0, $sformatf("BIST at offset %0d", offset));
      reg_expect(CONTROL, RUN, $sformatf("BIST at offset %0d", offset));
      strobe_soon(300, strobe);
      wait_until(strobe + 20);
      expect_state(LOOP_RUNNING, 1'b0, $sformatf("strobe after BIST at offset %0d", offset));
      host.flush();
      fill_frame(10.0, step == 10);
      audio_waiting = (step == 10);
      position = 0;
    end else begin
      // the loop runs to its end and stops at the next strobe, before any streaming
      reg_expect(CONTROL, RUN, $sformatf("loop at offset %0d", offset));
      push_coded(position, CODED);
      loop_span(strobe, 100000, early, late);
      set_control(32'h0);
      strobe_soon(1000, stop);
      wait_until(stop + 20);
      push_coded(position + 1, CODED);
      position += 2;
      read_status(value);
      if (value[LOOP_RUNNING] || value[STREAMING] || value[BIST_BUSY] || !value[FRAME_READY])
        fail($sformatf("stop after the loop at offset %0d: STATUS %08x", offset, value));
    end
  end

  // BIST for the early writes and a loop for the late ones, with one change between them
  for (int step = 1; step < 11; step++)
    if (outcome[step] < outcome[step - 1])
      fail($sformatf("BIST_START sweep: BIST at offset %0d but a loop at offset %0d", 2 - step, 1 - step));
  if (outcome[0] != 0 || outcome[10] != 1)
    fail("BIST_START sweep: the outcome does not change across the strobe");
  expect_no_samples("BIST_START sweep");
  control_value = 0;
  host_period_ns = 40.0;
endtask

// BIST in standby only, with host blocks held
task automatic run_bist();
  logic [31:0] value;
  longint started;
  longint strobe;
  longint early;
  longint late;

  start_up(40.0);
  reg_expect(BIST_RESULT, 32'h0, "before BIST");
  read_status(value);
  if (value[BIST_BUSY] || value[BIST_DONE])
    fail($sformatf("BIST state before BIST_START: STATUS %08x", value));

  reg_write(CONTROL, BIST_START);
  started = cycle;
  reg_expect(CONTROL, 32'h0, "BIST_START reads 0");
  expect_state(BIST_BUSY, 1'b1, "BIST started");

  // blocks wait in the FIFO while BIST runs
  push_coded(0, FRAME_START);
  push_coded(1, CODED);
  wait_cycles(1500);
  if (host_ready !== 1'b0 || host.pending() == 0)
    fail($sformatf("host blocks not held during BIST: host_ready %b, %0d nibbles queued", host_ready, host.pending()));
  expect_state(FRAME_ALIGNED, 1'b0, "during BIST");

  do begin
    read_status(value);
  end while (!value[BIST_DONE] && cycle < started + 300000);
  if (!value[BIST_DONE] || value[BIST_BUSY])
    fail($sformatf("BIST not done: STATUS %08x", value));
  note($sformatf("BIST done within %0d cycles", cycle - started));
  reg_expect(BIST_RESULT, 32'h0, "after BIST");

  // the waiting frame-start block aligns the frame after BIST
  wait_host_drained(20000, "blocks held during BIST");
  expect_state(FRAME_ALIGNED, 1'b1, "frame-start block after BIST");
  host_period_ns = 10.0;
  push_frame(2);
  push_audio(0);
  wait_host_drained(200000, "frame 0 after BIST");
  expect_state(FRAME_READY, 1'b1, "frame 0 after BIST");
  host_period_ns = 40.0;
  load_registers(ZERO);
  bist_start_sweep();

  // BIST_START outside standby is ignored
  control_value = RUN;
  strobe_soon(1000, strobe);
  wait_until(strobe + 20);
  reg_write(CONTROL, RUN | BIST_START);
  reg_expect(CONTROL, RUN, "BIST_START during a loop");
  expect_state(BIST_BUSY, 1'b0, "BIST_START during a loop");
  loop_span(strobe, 100000, early, late);
  push_coded(0, CODED);
  push_audio(1);
  wait_host_drained(60000, "audio of the next loop");
  strobe_soon(300, strobe);
  stream_from(strobe);
  fork
    expect_samples(strobe, ZERO, 1'b0, 0, 0, 24, 1'b1);
  join_none
  wait_until(strobe + 3000);
  reg_write(CONTROL, RUN | BIST_START);
  expect_state(BIST_BUSY, 1'b0, "BIST_START while streaming");
  wait_until(strobe + SLOT_CYCLES * 25 + 20);
  reg_expect(BIST_RESULT, 32'h0, "end of bist");
  expect_sticky(6'd0, "end of bist");
endtask

// checks common to the reset runs

// random contents for the writable registers
task automatic randomize_registers(output logic [31:0] values [6]);
  int addresses [6];
  addresses = '{ITERATIONS, PEAK_SQ, FLOOR_SQ, CARRIER, PULL_SHIFT, PPS_PHASE};
  for (int index = 0; index < 6; index++) begin
    values[index] = $urandom & field_mask(addresses[index]);
    reg_write(addresses[index], values[index]);
  end
endtask

task automatic expect_registers(input logic [31:0] values [6], input string what);
  int addresses [6];
  addresses = '{ITERATIONS, PEAK_SQ, FLOOR_SQ, CARRIER, PULL_SHIFT, PPS_PHASE};
  for (int index = 0; index < 6; index++)
    reg_expect(addresses[index], values[index], what);
endtask

// short frame-start blocks, so that any replayed entry would align the frame
task automatic push_alignment_traffic(input int blocks);
  for (int index = 0; index < blocks; index++) begin
    host.push(1'b1, FRAME_START);
    host.push(1'b0, 4'(index));
  end
endtask

// after a reset the host either stays quiet, and nothing may align the frame, or offers a
// frame-start block from the first cycle, which must align it
task automatic expect_after_reset(input bit access, input string what);
  wait_host_drained(20000, what);
  wait_cycles(300);
  expect_state(FRAME_ALIGNED, access, what);
endtask

// the next frame is taken whole: a symbol mapped from it matches the vectors
task automatic expect_clean_frame(input string what);
  longint strobe;
  longint early;
  longint late;
  logic [31:0] value;
  host.flush();
  load_registers(ZERO);

  // a frame left aligned by the last access slips when the new frame starts
  sticky_may = 6'b010000;
  fill_frame(10.0, 1'b1);
  read_status(value);
  if (value[FRAME_SLIP])
    clear_sticky(6'b010000);
  sticky_may = '0;
  host_period_ns = 40.0;
  control_value = RUN;
  strobe_soon(1000, strobe);
  push_coded(0, CODED);
  push_audio(1);
  wait_until(strobe);
  loop_span(strobe, 100000, early, late);
  wait_host_drained(60000, "audio of the next loop");
  strobe_soon(300, strobe);
  stream_from(strobe);
  expect_samples(strobe, ZERO, 1'b0, 0, 0, 16, 1'b1);
  expect_sticky(6'd0, what);
endtask

// reset_host: rst_n alone, at its minimum length, across a host_clk period
task automatic run_reset_host();
  logic [31:0] values [6];
  logic [31:0] value;

  start_up(40.0);
  for (int step = 0; step < 12; step++) begin
    bit access = step[0];
    real length = (step % 3 == 0) ? 100.0 : 100.0 + 7.3 * step;

    randomize_registers(values);
    if (step % 4 == 1) begin
      reg_write(CONTROL, RUN | PPS_SYNC);
      control_value = RUN;
    end

    // traffic in flight: nibbles crossing to clk and an SPI write that the reset cuts short
    // a frame-start block after a complete block slips the frame, which the reset then clears
    sticky_may = 6'b010000;
    push_alignment_traffic(60);
    wait_cycles(50);
    fork
      spi.write(FLOOR_SQ, 32'hDEAD0000 | step);
    join_none
    #(1000.0);
    @(posedge host_clk);
    while (!(host_valid && host_ready))
      @(posedge host_clk);
    #(4.3 * step + 0.2);

    spi.abort = 1'b1;
    host.flush();
    if (access)
      push_coded(0, FRAME_START);
    fork
      pulse_rst_n(length, 1'b1, PULL_SHIFT, 32'(step));
      begin
        #(length - 1.0);
        spi.abort = 1'b0;
        sticky_may = '0;
      end
    join
    wait_ready(8, $sformatf("rst_n step %0d", step));
    expect_ready_after_release($sformatf("rst_n step %0d", step));
    reg_expect(FLOOR_SQ, 32'h0, $sformatf("write cut by rst_n at step %0d", step));
    reg_expect(PULL_SHIFT, 32'(step), $sformatf("first frame after rst_n at step %0d", step));
    reg_expect(CONTROL, 32'h0, $sformatf("CONTROL after rst_n at step %0d", step));
    reg_expect(ITERATIONS, 32'd32, $sformatf("ITERATIONS after rst_n at step %0d", step));
    reg_expect(PEAK_SQ, 32'hFFFFFFFF, $sformatf("PEAK_SQ after rst_n at step %0d", step));
    reg_expect(CARRIER, 32'h0, $sformatf("CARRIER after rst_n at step %0d", step));
    reg_expect(PPS_PHASE, 32'h0, $sformatf("PPS_PHASE after rst_n at step %0d", step));
    expect_after_reset(access, $sformatf("rst_n step %0d", step));
    read_status(value);
    if (value[5:0] != 0 || value[FRAME_READY] || value[STREAMING] || value[LOOP_RUNNING] || value[PPS_LOCKED])
      fail($sformatf("STATUS %08x after rst_n at step %0d", value, step));
  end

  // a reset cut into frame 0, then a whole frame at once after it
  sticky_may = 6'b010000;
  push_frame(0);
  wait_cycles(3000);
  pulse_rst_n(100.0);
  sticky_may = '0;
  host.flush();
  push_coded(0, FRAME_START);
  wait_ready(8, "rst_n in frame 0");
  expect_clean_frame("frame after rst_n");
endtask

// reset_soft: CONTROL.SOFT_RESET alone, across a host_clk period, against host and SPI traffic
task automatic run_reset_soft();
  logic [31:0] values [6];
  logic [31:0] value;
  longint strobe_natural;
  longint early;
  longint late;

  start_up(40.0);

  // a timer phase and a sticky bit that the soft reset must keep
  pps_load(int'(SYMBOL_CYCLES - 260000), strobe_natural);
  sticky_may = 6'b000001;
  wait_cycles(2000);
  pps_pulse(early);
  wait_cycles(40);
  expect_sticky(6'b000001, "pps off its step");

  for (int step = 0; step < 12; step++) begin
    bit access = step[0];
    bit full = (step % 3 == 2);
    real edge48;
    real ready_fell;
    real ready_rose;

    randomize_registers(values);
    reg_write(CONTROL, RUN);
    control_value = RUN;

    // a full FIFO behind a second audio block, or nibbles in flight
    sticky_may = 6'b010001;
    if (full) begin
      push_audio(0);
      push_audio(1);
      wait_cycles(7000);
    end else
      push_alignment_traffic(80);
    wait_cycles(20);

    // the soft reset lands at a swept point of a host_clk period, with the next SPI frame behind it
    @(posedge host_clk);
    edge48 = $realtime + 3000.0 + 4.3 * step;
    #(edge48 - spi.edge48_offset_ns() - $realtime);
    fork
      spi.write(CONTROL, RUN | SOFT_RESET);
      begin
        #(spi.edge48_offset_ns() + 10.0);
        spi.write(FLOOR_SQ, 32'hF00D0000 | step);
      end
      begin
        // the host drops its traffic when host_ready falls, or at once when a full FIFO holds it low
        #(spi.edge48_offset_ns());
        if (full)
          wait_cycles(8);
        else
          for (int edge_count = 0; edge_count < 12 && ready_fall_ns < edge48; edge_count++)
            @(posedge host_clk);
        host.flush();
        if (access)
          push_coded(0, FRAME_START);
      end
    join
    control_value = 0;
    for (int edge_count = 0; edge_count < 40 && (host_ready !== 1'b1 || ready_rise_ns < edge48); edge_count++)
      @(posedge host_clk);
    ready_fell = full ? edge48 : ready_fall_ns;
    ready_rose = ready_rise_ns;
    if (ready_fell < edge48)
      fail($sformatf("host_ready not low after SOFT_RESET at step %0d", step));
    else if (ready_fell - edge48 > 6 * clk_period_ns + host_period_ns)
      fail($sformatf("host_ready fell %.1f ns after the 48th edge of SOFT_RESET at step %0d", ready_fell - edge48, step));
    if (ready_rose < ready_fell)
      fail($sformatf("host_ready still low 40 host_clk edges after SOFT_RESET at step %0d", step));
    else if (ready_rose - ready_fell < 16 * clk_period_ns)
      fail($sformatf("host_ready low for only %.1f ns in SOFT_RESET at step %0d", ready_rose - ready_fell, step));
    else if (!full)
      expect_ready_after_soft(ready_fell, $sformatf("SOFT_RESET step %0d", step));

    // slips of the traffic before the reset are kept, as the register file is
    read_status(value);
    if (value[FRAME_SLIP])
      clear_sticky(6'b010000);
    sticky_may = 6'b000001;

    // SPI and the register file are untouched, RUN is cleared and the frame unaligned
    reg_expect(FLOOR_SQ, 32'hF00D0000 | step, $sformatf("frame during SOFT_RESET at step %0d", step));
    values[2] = 32'hF00D0000 | step;
    expect_registers(values, $sformatf("registers after SOFT_RESET at step %0d", step));
    reg_expect(CONTROL, 32'h0, $sformatf("CONTROL after SOFT_RESET at step %0d", step));
    expect_after_reset(access, $sformatf("SOFT_RESET step %0d", step));
    read_status(value);
    if (value[5:0] !== 6'b000001 || value[FRAME_READY] || value[STREAMING] || value[LOOP_RUNNING])
      fail($sformatf("STATUS %08x after SOFT_RESET at step %0d", value, step));
  end
  clear_sticky(6'b000001);
  sticky_may = '0;

  // the timer kept its phase: the loop starts at the strobe predicted before the soft resets
  // a frame left aligned by the last access slips when the new frame starts
  host.flush();
  load_registers(ZERO);
  sticky_may = 6'b010000;
  fill_frame(10.0, 1'b1);
  read_status(value);
  if (value[FRAME_SLIP])
    clear_sticky(6'b010000);
  sticky_may = '0;
  host_period_ns = 40.0;
  while (strobe_natural < cycle + 3000)
    strobe_natural += SYMBOL_CYCLES;
  if (strobe_natural > cycle + 300000)
    fail($sformatf("next strobe at %0d is too far for this run", strobe_natural));
  else begin
    set_control(RUN);
    wait_until(strobe_natural - 400);
    expect_state(LOOP_RUNNING, 1'b0, "before the kept strobe");
    wait_until(strobe_natural);
    push_coded(0, CODED);
    push_audio(1);
    loop_span(strobe_natural, 100000, early, late);
    wait_host_drained(60000, "audio of the next loop");
    strobe_soon(300, strobe_natural);
    stream_from(strobe_natural);
    expect_samples(strobe_natural, ZERO, 1'b0, 0, 0, 16, 1'b1);
    expect_sticky(6'd0, "end of reset_soft");
  end
endtask

// reset_both: rst_n and the soft reset together, from random states, with a soft reset mid-stream
task automatic reset_both_pass();
  logic [31:0] values [6];
  logic [31:0] value;
  longint strobe;
  longint early;
  longint late;
  bit armed;

  // soft reset while a symbol streams: pins parked, RUN cleared, loop stopped
  load_registers(ZERO);
  fill_frame(10.0, 1'b1);
  host_period_ns = 40.0;
  control_value = RUN;
  strobe_soon(1000, strobe);
  push_coded(0, CODED);
  push_audio(1);
  wait_until(strobe);
  loop_span(strobe, 100000, early, late);
  wait_host_drained(60000, "audio of the next loop");
  strobe_soon(300, strobe);
  stream_from(strobe);
  expect_samples(strobe, ZERO, 1'b0, 0, 0, 4 + $urandom_range(4), 1'b1);
  wait_cycles($urandom_range(600));
  tx.quiet_until = cycle + 400;
  reg_write(CONTROL, RUN | SOFT_RESET);
  control_value = 0;
  wait_cycles(64);
  tx.park_check = 1'b1;
  tx.forget();
  wait_ready(40, "soft reset while streaming");
  reg_expect(CONTROL, 32'h0, "soft reset while streaming");
  read_status(value);
  if (value[STREAMING] || value[LOOP_RUNNING] || value[FRAME_ALIGNED])
    fail($sformatf("STATUS %08x after a soft reset while streaming", value));
  wait_cycles(2000);
  expect_no_samples("after a soft reset while streaming");

  // the arm lasts until rst_n or a pps edge, and no pps comes in this part
  armed = 1'b0;
  for (int step = 0; step < 8; step++) begin
    int kind = $urandom_range(3);
    bit access = $urandom_range(1);
    real delay = $urandom_range(400) * 0.5;

    // random state: registers, arm, traffic
    randomize_registers(values);
    if ($urandom_range(1)) begin
      reg_write(CONTROL, RUN | PPS_SYNC);
      control_value = RUN;
      armed = 1'b1;
    end
    sticky_may = 6'b010000;
    host.gap_percent = $urandom_range(30);
    if ($urandom_range(1))
      push_alignment_traffic(40 + $urandom_range(40));
    else begin
      push_audio(0);
      push_audio(1);
    end
    wait_cycles(200 + $urandom_range(3000));
    @(posedge host_clk);
    #(delay);
    note($sformatf("reset step %0d kind %0d, access %0d", step, kind, access));

    case (kind)
      0: begin
        // soft reset, then rst_n inside its sequence
        fork
          spi.write(CONTROL, RUN | SOFT_RESET);
          begin
            #(spi.edge48_offset_ns() + $urandom_range(30) * clk_period_ns);
            host.flush();
            if (access)
              push_coded(0, FRAME_START);
            pulse_rst_n(100.0);
          end
        join
      end
      1: begin
        // rst_n, then a soft reset in the first frame after the release
        host.flush();
        if (access)
          push_coded(0, FRAME_START);
        pulse_rst_n(100.0 + $urandom_range(100));
        reg_write(CONTROL, SOFT_RESET);
        wait_cycles(8);
        if (access)
          push_coded(0, FRAME_START);
      end
      2: begin
        // rst_n alone
        spi.abort = 1'b1;
        host.flush();
        if (access)
          push_coded(0, FRAME_START);
        pulse_rst_n(100.0);
        spi.abort = 1'b0;
        wait (!spi.busy);
      end
      default: begin
        // soft reset alone
        spi.write(CONTROL, RUN | SOFT_RESET);
        host.flush();
        if (access)
          push_coded(0, FRAME_START);
        wait_cycles(4);
      end
    endcase
    control_value = 0;
    host.gap_percent = 0;
    wait_ready(40, $sformatf("reset step %0d kind %0d", step, kind));

    // the soft reset alone keeps the register file, the timer's arm and any slip
    if (kind == 3) begin
      read_status(value);
      if (value[FRAME_SLIP])
        clear_sticky(6'b010000);
    end
    sticky_may = '0;
    if (kind != 3)
      armed = 1'b0;
    reg_expect(CONTROL, armed ? PPS_SYNC : 32'h0, $sformatf("CONTROL after reset step %0d kind %0d", step, kind));
    if (kind == 3)
      expect_registers(values, $sformatf("registers after soft reset step %0d", step));
    else
      reg_expect(ITERATIONS, 32'd32, $sformatf("ITERATIONS after reset step %0d kind %0d", step, kind));
    expect_after_reset(access, $sformatf("reset step %0d kind %0d", step, kind));
    read_status(value);
    if (value[5:0] != 0 || value[FRAME_READY] || value[STREAMING] || value[LOOP_RUNNING])
      fail($sformatf("STATUS %08x after reset step %0d kind %0d", value, step, kind));
  end

  expect_clean_frame("frame after the resets");
endtask

// two passes, the second from a fresh rst_n and the next seed
task automatic run_reset_both();
  start_up(40.0);
  reset_both_pass();

  seed++;
  void'($urandom(seed));
  note($sformatf("reset_both, second pass with seed %0d", seed));
  restart(40.0);
  reset_both_pass();
endtask

// test_mode: clk runs the host port and the SPI slave, with one SPI frame after each rst_n

// rst_n is moved 1 ns after a rising edge of clk, as a tester does, and held for 100 ns
task automatic test_mode_reset();
  @(posedge clk);
  #1.0;
  rst_n = 1'b0;
  ready_low_required = 1'b1;
  #(100.0 - 2.0);
  check_reset_outputs("rst_n in test mode");
  @(posedge clk);
  #1.0;
  rst_n = 1'b1;
  ready_low_required = 1'b0;
endtask

task automatic run_test_mode();
  logic [31:0] value;
  longint accepted;
  longint deadline;

  test_mode = 1'b1;
  scan_en = 1'b0;
  wait_cycles(20);

  // ID, with a frame-start block offered from the first edge
  push_coded(0, FRAME_START);
  accepted = host.accepted;
  test_mode_reset();
  spi.clocked_transfer({1'b0, 7'(ID)}, 32'h0, 56, value);
  if (value !== 32'h43455843)
    fail($sformatf("ID reads %08x in test mode", value));
  deadline = cycle + 2000;
  while (host.pending() != 0 && cycle < deadline)
    wait_cycles(10);
  if (host.accepted - accepted != 145 || host_ready !== 1'b1)
    fail($sformatf("test mode: %0d of 145 nibbles accepted, host_ready %b", host.accepted - accepted, host_ready));
  host.flush();

  // STATUS is clear after each rst_n
  wait_cycles(20);
  test_mode_reset();
  spi.clocked_transfer({1'b0, 7'(STATUS)}, 32'h0, 48, value);
  if (value !== 32'h0 || alarm !== 1'b0)
    fail($sformatf("STATUS reads %08x after rst_n in test mode, alarm %b", value, alarm));
  wait_cycles(20);

  // a write frame of 64 edges returns the value before the write
  test_mode_reset();
  spi.clocked_transfer({1'b1, 7'(PEAK_SQ)}, 32'hA5C3_3C5A, 64, value);
  if (value !== 32'hFFFFFFFF)
    fail($sformatf("write frame in test mode returns %08x", value));

  // Leave test mode without rst_n and read the write back. In test mode the shift clock keeps
  // running past the 48th edge, before the write is applied.
  wait_cycles(20);
  @(negedge clk);
  #1.0;
  test_mode = 1'b0;
  wait_cycles(20);
  reg_expect(PEAK_SQ, 32'hA5C3_3C5A, "write in test mode, read after test_mode falls");
  reg_expect(ID, 32'h43455843, "after test_mode falls");
  wait_cycles(20);
endtask

// pps window: the advance at each pps edge against the window of 177,998 to 180,002 cycles

// the next edge follows the last one by spacing cycles, and alarm and PPS_ERROR must show
// exactly whether it lay outside the window
task automatic pps_window_step(inout longint edge_last, input longint spacing, input bit outside);
  logic [31:0] value;
  string what = $sformatf("pps %0d cycles on", spacing);

  if (outside)
    sticky_may = 6'b000001;
  wait_until(edge_last + spacing - 2);
  if (alarm !== 1'b0)
    fail($sformatf("%s: alarm is %b before the edge", what, alarm));
  pps_pulse_at(edge_last + spacing);
  edge_last += spacing;
  wait_cycles(40);
  if (alarm !== outside)
    fail($sformatf("%s: alarm is %b 40 cycles after the edge", what, alarm));
  read_status(value);
  if (value[5:0] !== {5'd0, outside})
    fail($sformatf("%s: sticky STATUS bits %02x, expected %02x", what, value[5:0], {5'd0, outside}));
  if (!value[PPS_LOCKED])
    fail($sformatf("%s: PPS_LOCKED clear (STATUS %08x)", what, value));
  if (outside) begin
    clear_sticky(6'b000001);
    sticky_may = '0;
  end
endtask

task automatic pps_window();
  longint edge_last;

  load_registers(ZERO);

  // the phase is taken in standby
  reg_write(PPS_PHASE, 32'd100000);
  reg_write(CONTROL, PPS_SYNC);
  pps_pulse(edge_last);
  wait_cycles(40);
  reg_expect(CONTROL, 32'h0, "arm cleared by the load");
  expect_state(PPS_LOCKED, 1'b1, "after the load");

  // inside the window, the first check counting from the load
  pps_window_step(edge_last, 179000, 1'b0);
  pps_window_step(edge_last, 177998, 1'b0);
  pps_window_step(edge_last, 180002, 1'b0);

  // outside it, each failed edge being the start of the next check
  pps_window_step(edge_last, 177997, 1'b1);
  pps_window_step(edge_last, 179000, 1'b0);
  pps_window_step(edge_last, 180003, 1'b1);

  // the advance is taken modulo a symbol, as for a whole second of 116,279,000 cycles
  pps_window_step(edge_last, SYMBOL_CYCLES + 179000, 1'b0);
  expect_sticky(6'd0, "end of the pps window");
endtask

// levels: symbol 0 with the host at 3,000 at positions 0 to 55 and 12,000 at 1,024 to 1,079

task automatic check_levels_vectors();
  if (audio_levels[AUDIO_WORDS - 1] === 64'd0 || registers_levels[0] !== 32'd1 ||
      registers_levels[3] !== 32'd8000 || tx_levels[POSITIONS - 1] === 24'd0)
    fail("levels vectors in tests/cases are missing or short");
endtask

task automatic push_levels_audio();
  host.push(1'b1, AUDIO);
  for (int index = 0; index < 1080; index++) begin
    logic [63:0] word = audio_levels[index / 16];
    host.push(1'b0, word[63 - 4 * (index % 16) -: 4]);
  end
endtask

task automatic run_levels();
  longint strobe_first;
  longint strobe_stream;
  longint strobe_stop;
  longint early;
  longint late;

  start_up(10.0);
  load_registers(LEVELS);
  fill_frame(10.0, 1'b0);
  push_levels_audio();
  wait_host_drained(40000, "levels audio");
  host_period_ns = 40.0;
  host.restart_watch();
  push_audio(1);
  push_coded(0, CODED);

  // one iteration with the output stopped, then the stream
  control_value = RUN;
  strobe_soon(1000, strobe_first);
  wait_until(strobe_first);
  loop_span(strobe_first, 100000, early, late);
  push_audio(2);
  push_coded(1, CODED);
  strobe_soon(100, strobe_stream);
  strobe_stop = strobe_stream + SYMBOL_CYCLES;
  stream_from(strobe_stream);
  fork
    begin
      wait_until(strobe_stream + 300000);
      set_control(32'h0);
    end
  join_none

  // every sample, the cyclic extension included, and sample 1,079 in slot 0 of the stop strobe
  expect_samples(strobe_stream, LEVELS, 1'b0, 0, 0, POSITIONS, 1'b1);
  expect_park(strobe_stop, strobe_stop + 4 * SLOT_CYCLES);
  expect_state(STREAMING, 1'b0, "after the stop strobe");
  expect_sticky(6'd0, "end of levels");
  expect_host_ready_bound(SYMBOL_CYCLES, "levels");
endtask
