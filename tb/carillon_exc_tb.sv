`timescale 1ns/1ps

module carillon_exc_tb;

  localparam longint SYMBOL_CYCLES = 675000;
  localparam longint SLOT_CYCLES = 625;
  localparam int POSITIONS = 1080;
  localparam int FRAME_BLOCKS = 256;
  localparam int BLOCK_WORDS = 9;
  localparam int AUDIO_WORDS = 68;
  localparam int VECTOR_SYMBOLS = 4;

  // register addresses
  localparam int ID = 'h00;
  localparam int CONTROL = 'h01;
  localparam int STATUS = 'h02;
  localparam int ITERATIONS = 'h03;
  localparam int PEAK_SQ = 'h04;
  localparam int FLOOR_SQ = 'h05;
  localparam int CARRIER = 'h06;
  localparam int PULL_SHIFT = 'h07;
  localparam int PPS_PHASE = 'h08;
  localparam int FRAME_POSITION = 'h09;
  localparam int BIST_RESULT = 'h0A;

  // STATUS bits
  localparam int PPS_ERROR = 0;
  localparam int COMPOSITE_LATE = 1;
  localparam int AUDIO_LATE = 2;
  localparam int BLOCK_LATE = 3;
  localparam int FRAME_SLIP = 4;
  localparam int BIST_FAIL = 5;
  localparam int STREAMING = 8;
  localparam int LOOP_RUNNING = 9;
  localparam int FRAME_ALIGNED = 10;
  localparam int FRAME_READY = 11;
  localparam int PPS_LOCKED = 12;
  localparam int BIST_BUSY = 13;
  localparam int BIST_DONE = 14;

  // CONTROL bits
  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] SOFT_RESET = 32'h2;
  localparam logic [31:0] PPS_SYNC = 32'h4;
  localparam logic [31:0] BIST_START = 32'h8;

  // block types
  localparam logic [3:0] CODED = 4'd1;
  localparam logic [3:0] AUDIO = 4'd2;
  localparam logic [3:0] FRAME_START = 4'd3;

  // register sets of the vectors
  localparam int WORKLOAD = 0;
  localparam int QUICK = 1;
  localparam int ZERO = 2;

  // pins
  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;
  logic        host_clk;
  wire  [3:0]  host_data;
  wire         host_valid;
  wire         host_sof;
  wire         host_ready;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  logic        pps;
  wire         alarm;
  wire         tx_clk;
  wire  [11:0] tx_data;
  wire         tx_strobe;

  carillon_exc dut (
    .clk,
    .rst_n,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out,
    .host_clk,
    .host_data,
    .host_valid,
    .host_sof,
    .host_ready,
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso,
    .pps,
    .alarm,
    .tx_clk,
    .tx_data,
    .tx_strobe
  );

  longint cycle;

  // in test mode clk replaces host_clk, so the host runs on clk too
  wire source_clk = test_mode ? clk : host_clk;

  host_source host (
    .host_clk(source_clk),
    .ready(host_ready),
    .valid(host_valid),
    .sof(host_sof),
    .data(host_data)
  );

  spi_master spi (
    .clk,
    .sck(spi_sck),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  tx_monitor tx (
    .clk,
    .cycle,
    .tx_clk,
    .tx_strobe,
    .tx_data
  );

  // vectors
  logic [63:0] frame_words [2304];
  logic [63:0] audio_words [VECTOR_SYMBOLS * AUDIO_WORDS];
  logic [31:0] registers_workload [5];
  logic [31:0] registers_quick [5];
  logic [31:0] registers_zero [5];
  logic [23:0] tx_workload [VECTOR_SYMBOLS * POSITIONS];
  logic [23:0] tx_quick [VECTOR_SYMBOLS * POSITIONS];
  logic [23:0] tx_zero [VECTOR_SYMBOLS * POSITIONS];
  logic [23:0] alone_workload [VECTOR_SYMBOLS * POSITIONS];
  logic [23:0] alone_quick [VECTOR_SYMBOLS * POSITIONS];
  logic [23:0] alone_zero [VECTOR_SYMBOLS * POSITIONS];

  // scenario levels, symbol 0 alone
  localparam int LEVELS = 3;
  logic [63:0] audio_levels [AUDIO_WORDS];
  logic [31:0] registers_levels [5];
  logic [23:0] tx_levels [POSITIONS];

  // host at zero in a symbol sent without a composite, y = (0, 0)
  localparam int ORIGIN = 4;
  logic [15:0] atan_table [14];

  real    clk_period_ns;
  real    host_period_ns;
  string  test;
  int     seed;
  int     errors;
  logic [5:0] sticky_may;
  bit     ready_low_required;
  real    release_ns;
  longint watchdog_cycles;
  logic [31:0] control_value;

  // clocks
  initial begin
    clk_period_ns = 8.6;
    host_period_ns = 40.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    host_clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end
  // The host clock starts off the clk grid, since the two are unrelated. It has an initial block of
  // its own, not a branch of a fork beside clk's loop: with the fork, the gate-level standby
  // bench's build with --trace-saif stopped on the twelfth pass's final netlist with an internal
  // error of the simulator ("AstVarRef not under function", V3Localize, version 5.046).
  initial begin
    #3.3;
    forever #(host_period_ns / 2.0) host_clk = ~host_clk;
  end

  // A simulator that starts clk at 1 sees a falling edge when it is set to 0 at time 0, which
  // would put cycle one ahead of the clock for the whole run.
  initial cycle = 0;
  always @(negedge clk)
    if ($realtime > 0.0)
      cycle <= cycle + 1;

  // common checking

  task automatic fail(input string text);
    errors++;
    if (errors <= 40)
      $display("error: %0t cycle %0d %s", $realtime, cycle, text);
  endtask

  task automatic note(input string text);
    $display("%0t cycle %0d %s", $realtime, cycle, text);
  endtask

  // alarm may rise only where a scenario expects a STATUS event
  logic alarm_reported;
  initial alarm_reported = 1'b0;
  always @(posedge clk) begin
    if (rst_n && alarm === 1'b1 && sticky_may == 0 && !alarm_reported) begin
      fail("alarm rose where no STATUS event was expected");
      alarm_reported = 1'b1;
    end
    if (alarm === 1'b0)
      alarm_reported = 1'b0;
  end

  // no nibble is taken while rst_n holds the host side in reset
  always @(posedge host_clk)
    if (ready_low_required && host_ready !== 1'b0)
      fail("host_ready high while the host port is in reset");

  // time and cycles
  // cycle changes at falling edges of clk, so the rising edge at (c + 0.5) periods sees cycle c

  function automatic real cycle_time(input longint value);
    return value * clk_period_ns;
  endfunction

  function automatic longint cycle_of(input real time_ns);
    return longint'($floor(time_ns / clk_period_ns - 0.5));
  endfunction

  task automatic wait_until(input longint value);
    if (cycle_time(value) + 1.0 > $realtime)
      #(cycle_time(value) + 1.0 - $realtime);
  endtask

  task automatic wait_cycles(input longint count);
    wait_until(cycle + count);
  endtask

  // registers

  task automatic reg_write(input int address, input logic [31:0] value);
    spi.write(7'(address), value);
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    spi.read(7'(address), value);
  endtask

  task automatic reg_expect(input int address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02x reads %08x, expected %08x", what, address, value, expected));
  endtask

  // alarm must equal the OR of the sticky bits, and a second read rules out an event
  // between the read and the check
  task automatic read_status(output logic [31:0] value);
    logic [31:0] again;
    reg_read(STATUS, value);
    if (alarm !== |value[5:0]) begin
      reg_read(STATUS, again);
      if (alarm !== |again[5:0])
        fail($sformatf("alarm is %b with STATUS %08x", alarm, again));
      value = again;
    end
    if ((value[5:0] & ~sticky_may) != 0)
      fail($sformatf("unexpected sticky STATUS bits %02x (STATUS %08x)", value[5:0] & ~sticky_may, value));
  endtask

  task automatic expect_sticky(input logic [5:0] expected, input string what);
    logic [31:0] value;
    read_status(value);
    if (value[5:0] !== expected)
      fail($sformatf("%s: sticky STATUS bits %02x, expected %02x", what, value[5:0], expected));
  endtask

  task automatic expect_state(input int bit_index, input logic expected, input string what);
    logic [31:0] value;
    read_status(value);
    if (value[bit_index] !== expected)
      fail($sformatf("%s: STATUS bit %0d is %b (STATUS %08x)", what, bit_index, value[bit_index], value));
  endtask

  // clears the given sticky bits and checks that alarm follows
  task automatic clear_sticky(input logic [5:0] bits);
    logic [31:0] value;
    reg_write(STATUS, {26'd0, bits});
    read_status(value);
    if ((value[5:0] & bits) != 0)
      fail($sformatf("sticky bits %02x survive their clear (STATUS %08x)", bits, value));
    wait_cycles(4);
    if (value[5:0] == 0 && alarm !== 1'b0)
      fail("alarm stays high with every sticky bit clear");
  endtask

  task automatic set_control(input logic [31:0] value);
    control_value = value & RUN;
    reg_write(CONTROL, value);
  endtask

  task automatic load_registers(input int which);
    for (int index = 0; index < 5; index++)
      reg_write(ITERATIONS + index, register_value(which, index));
  endtask

  function automatic logic [31:0] register_value(input int which, input int index);
    case (which)
      WORKLOAD: return registers_workload[index];
      QUICK: return registers_quick[index];
      LEVELS: return registers_levels[index];
      default: return registers_zero[index];
    endcase
  endfunction

  function automatic logic [23:0] composite_sample(input int which, input int symbol, input int position);
    int index = (symbol % VECTOR_SYMBOLS) * POSITIONS + position;
    case (which)
      WORKLOAD: return tx_workload[index];
      QUICK: return tx_quick[index];
      LEVELS: return tx_levels[position];
      default: return tx_zero[index];
    endcase
  endfunction

  function automatic logic [23:0] alone_sample(input int which, input int symbol, input int position);
    int index = (symbol % VECTOR_SYMBOLS) * POSITIONS + position;
    case (which)
      WORKLOAD: return alone_workload[index];
      QUICK: return alone_quick[index];
      ORIGIN: return origin_sample();
      default: return alone_zero[index];
    endcase
  endfunction

  // y = (0, 0) takes the y >= 0 branch at every step, so x stays 0 and the angle is the sum of the table
  function automatic logic [23:0] origin_sample();
    logic [15:0] angle = '0;
    foreach (atan_table[index])
      angle += atan_table[index];
    return {12'd0, 12'((17'(angle) + 17'd8) >> 4)};
  endfunction

  // host blocks
  // every frame carries the logical words of frame 0, so symbol s of any frame maps as symbol s of the vectors

  task automatic push_coded(input int block, input logic [3:0] kind, input int nibbles = 144);
    host.push(1'b1, kind);
    for (int index = 0; index < nibbles; index++) begin
      logic [63:0] word = frame_words[(block % FRAME_BLOCKS) * BLOCK_WORDS + index / 16];
      host.push(1'b0, word[63 - 4 * (index % 16) -: 4]);
    end
  endtask

  // samples level_first to level_first + level_count - 1 can be replaced by level
  task automatic push_audio_part(input int symbol, input int first, input int nibbles, input bit with_type,
                                 input int level_first = 0, input int level_count = 0,
                                 input logic [15:0] level = '0);
    if (with_type)
      host.push(1'b1, AUDIO);
    for (int index = first; index < first + nibbles; index++) begin
      logic [63:0] word = audio_words[(symbol % VECTOR_SYMBOLS) * AUDIO_WORDS + index / 16];
      logic [15:0] sample = word[63 - 16 * ((index / 4) % 4) -: 16];
      if (index / 4 >= level_first && index / 4 < level_first + level_count)
        sample = level;
      host.push(1'b0, sample[15 - 4 * (index % 4) -: 4]);
    end
  endtask

  task automatic push_audio(input int symbol);
    push_audio_part(symbol, 0, 1080, 1'b1);
  endtask

  task automatic push_other(input logic [3:0] kind, input int nibbles);
    host.push(1'b1, kind);
    for (int index = 0; index < nibbles; index++)
      host.push(1'b0, 4'($urandom));
  endtask

  task automatic push_frame(input int first_block = 0);
    for (int block = first_block; block < FRAME_BLOCKS; block++)
      push_coded(block, (block == 0) ? FRAME_START : CODED);
  endtask

  task automatic wait_host_drained(input longint limit_cycles, input string what);
    longint deadline = cycle + limit_cycles;
    while (host.pending() != 0 && cycle < deadline)
      #(host_period_ns * 8.0);
    if (host.pending() != 0) begin
      fail($sformatf("%s: %0d nibbles still queued after %0d cycles", what, host.pending(), limit_cycles));
      host.flush();
    end
    #(host_period_ns * 2.0);
  endtask

  // timer
  // pps is raised just after a falling edge of clk, so the rising edge that samples it is known

  task automatic pps_pulse(output longint edge_cycle);
    @(negedge clk);
    #1.0;
    pps = 1'b1;
    edge_cycle = cycle;
    wait_cycles(8);
    pps = 1'b0;
  endtask

  task automatic pps_pulse_at(input longint edge_cycle);
    longint seen;
    wait_until(edge_cycle - 1);
    pps_pulse(seen);
    if (seen != edge_cycle)
      fail($sformatf("pps edge placed at %0d instead of %0d", seen, edge_cycle));
  endtask

  function automatic longint strobe_after_load(input longint edge_cycle, input int phase);
    return edge_cycle + 3 + ((phase >= SYMBOL_CYCLES) ? 0 : SYMBOL_CYCLES - phase);
  endfunction

  // arms the timer and takes a phase while the output is stopped
  task automatic pps_load(input int phase, output longint strobe);
    longint edge_cycle;
    reg_write(PPS_PHASE, phase);
    reg_write(CONTROL, control_value | PPS_SYNC);
    pps_pulse(edge_cycle);
    strobe = strobe_after_load(edge_cycle, phase);
    note($sformatf("pps load at %0d, strobe at %0d", edge_cycle, strobe));
  endtask

  // a strobe a short time ahead
  task automatic strobe_soon(input longint ahead, output longint strobe);
    pps_load(int'(SYMBOL_CYCLES - ahead), strobe);
  endtask

  // loop timing from STATUS.LOOP_RUNNING
  // a read samples the register file between the 9th and 16th edge of its frame, so the end of
  // the loop lies between the 9th edge of the last read that shows it running and the 16th edge
  // of the first read that shows it stopped

  task automatic loop_span(input longint strobe, input longint limit, output longint earliest, output longint latest);
    logic [31:0] value;
    real sample_from;
    real sample_to;
    longint last_running;
    bit seen_running = 1'b0;
    last_running = strobe;
    earliest = -1;
    latest = -1;
    while (cycle < strobe + limit) begin
      reg_read(STATUS, value);
      sample_from = spi.frame_start_ns + 25.0 + 8 * 50.0;
      sample_to = sample_from + 7 * 50.0;
      if (cycle_of(sample_from) < strobe)
        continue;
      if (value[LOOP_RUNNING]) begin
        seen_running = 1'b1;
        last_running = cycle_of(sample_from);
      end else begin
        if (!seen_running)
          fail("LOOP_RUNNING is clear in the first read after the strobe that starts a loop");
        earliest = last_running - strobe;
        latest = cycle_of(sample_to) + 1 - strobe;
        return;
      end
    end
    fail($sformatf("loop still running %0d cycles after its strobe", limit));
  endtask

  // output samples
  // sample p of a symbol streamed from strobe S is presented from the first rising edge of tx_clk
  // in slot p + 1, between 625 (p + 1) and 625 (p + 1) + 8 cycles after S

  int stream_checked;

  task automatic expect_samples(input longint strobe, input int which, input bit alone, input int symbol,
                                input int first, input int count, input bit stream_start);
    int late = 0;
    for (int position = first; position < first + count; position++) begin
      longint earliest = strobe + SLOT_CYCLES * (position + 1);
      longint latest = earliest + 8;
      logic [23:0] expected = alone ? alone_sample(which, symbol, position) : composite_sample(which, symbol, position);
      wait_until(latest + 6);

      // at the start of a stream slot 0 carries no sample of its own
      if (stream_start && position == first)
        while (tx.sample_cycle.size() != 0 && tx.sample_cycle[0] < earliest && tx.sample_cycle[0] >= strobe) begin
          void'(tx.sample_cycle.pop_front());
          void'(tx.sample_value.pop_front());
        end

      // a sample out of its window is an error, and comparison goes on with the next one in order
      if (tx.sample_cycle.size() == 0)
        wait_until(latest + SLOT_CYCLES + 6);
      if (tx.sample_cycle.size() == 0) begin
        fail($sformatf("symbol %0d sample %0d not presented by cycle %0d", symbol, position, latest + SLOT_CYCLES));
        return;
      end
      if (tx.sample_cycle[0] < earliest || tx.sample_cycle[0] > latest) begin
        if (late < 3)
          fail($sformatf("symbol %0d sample %0d strobed at cycle %0d, %0d after its slot began", symbol, position,
                         tx.sample_cycle[0], tx.sample_cycle[0] - (earliest - SLOT_CYCLES)));
        else
          errors++;
        late++;
      end
      if (tx.sample_value[0] !== expected)
        fail($sformatf("symbol %0d sample %0d is %06x (magnitude %0d phase %0d), expected %06x", symbol, position,
                       tx.sample_value[0], tx.sample_value[0][23:12], tx.sample_value[0][11:0], expected));
      void'(tx.sample_cycle.pop_front());
      void'(tx.sample_value.pop_front());
      stream_checked++;
    end
    if (late > 0)
      note($sformatf("symbol %0d: %0d samples out of their windows", symbol, late));
  endtask

  // drops the samples strobed before the slot of position first, which have no vector
  task automatic skip_samples(input longint strobe, input int first);
    wait_until(strobe + SLOT_CYCLES * first + 14);
    while (tx.sample_cycle.size() != 0 && tx.sample_cycle[0] < strobe + SLOT_CYCLES * (first + 1)) begin
      void'(tx.sample_cycle.pop_front());
      void'(tx.sample_value.pop_front());
    end
  endtask

  // after a stop strobe: the last sample in slot 0, then the pins parked exactly
  task automatic expect_park(input longint stop_strobe, input longint until_cycle);
    wait_until(stop_strobe + SLOT_CYCLES + 16);
    tx.park_check = 1'b1;
    if (tx.sample_cycle.size() != 0)
      fail($sformatf("%0d samples strobed after the stop strobe's slot 0", tx.sample_cycle.size()));
    tx.forget();
    if (until_cycle > cycle)
      wait_until(until_cycle);
  endtask

  // the pins stay parked up to the strobe that starts a stream
  task automatic stream_from(input longint strobe);
    tx.forget();
    fork
      begin
        wait_until(strobe);
        tx.park_check = 1'b0;
      end
    join_none
  endtask

  task automatic expect_no_samples(input string what);
    if (tx.sample_cycle.size() != 0)
      fail($sformatf("%s: %0d samples strobed, first at cycle %0d", what, tx.sample_cycle.size(), tx.sample_cycle[0]));
    tx.forget();
  endtask

  // reset

  task automatic check_reset_outputs(input string what);
    if (host_ready !== 1'b0 || spi_miso !== 1'b0 || alarm !== 1'b0 || tx_clk !== 1'b0 || tx_strobe !== 1'b0 ||
        tx_data !== 12'd0)
      fail($sformatf("%s: outputs in reset host_ready %b spi_miso %b alarm %b tx_clk %b tx_strobe %b tx_data %03x",
                     what, host_ready, spi_miso, alarm, tx_clk, tx_strobe, tx_data));
  endtask

  // host_ready must stay low while rst_n is low and through the two host_clk edges of the release
  // an SPI write can start with the release, as the first access after the reset
  task automatic pulse_rst_n(input real length_ns, input bit write_first = 1'b0, input int address = 0,
                             input logic [31:0] data = '0);
    // a host_clk edge in the same instant still sees host_ready from before the reset
    rst_n = 1'b0;
    #0.01;
    ready_low_required = 1'b1;
    tx.park_check = 1'b1;
    tx.quiet_until = cycle + 64;
    #(length_ns - 0.51);
    check_reset_outputs("rst_n");
    #0.5;
    fork
      begin
        rst_n = 1'b1;
        release_ns = $realtime;
        @(posedge host_clk);
        @(posedge host_clk);
        #0.1;
        ready_low_required = 1'b0;
      end
      begin
        if (write_first) begin
          #0.2;
          reg_write(address, data);
        end
      end
    join
    control_value = 0;
  endtask

  // exact times of the last edges of host_ready
  real ready_fall_ns;
  real ready_rise_ns;
  initial begin
    ready_fall_ns = 0.0;
    ready_rise_ns = 0.0;
  end
  always @(negedge host_ready)
    ready_fall_ns = $realtime;
  always @(posedge host_ready)
    ready_rise_ns = $realtime;

  // first rise of host_ready after a reset
  // The clk datapath leaves reset three edges of clk after its source is released, two in its reset_sync
  // and one in the region release stage, and the FIFO read side reports ready at the next edge.
  // host_ready rises three edges of host_clk after both sides are out.
  real host_edge_ns [$];
  always @(posedge host_clk) begin
    host_edge_ns.push_back($realtime);
    if (host_edge_ns.size() > 256)
      void'(host_edge_ns.pop_front());
  end

  function automatic real clk_edge_after(input real time_ns, input int count);
    return (cycle_of(time_ns + 0.001) + 0.5 + count) * clk_period_ns;
  endfunction

  function automatic real host_edge_after(input real time_ns, input int count);
    int found = 0;
    foreach (host_edge_ns[index])
      if (host_edge_ns[index] > time_ns + 0.001) begin
        found++;
        if (found == count)
          return host_edge_ns[index];
      end
    return -1.0;
  endfunction

  function automatic int host_edges_between(input real from_ns, input real to_ns);
    int count = 0;
    foreach (host_edge_ns[index])
      if (host_edge_ns[index] > from_ns + 0.001 && host_edge_ns[index] < to_ns + 0.001)
        count++;
    return count;
  endfunction

  function automatic real ready_rise_after(input real datapath_source_ns, input real host_out_ns);
    real read_side_ns = clk_edge_after(datapath_source_ns, 4);
    return host_edge_after(read_side_ns > host_out_ns ? read_side_ns : host_out_ns, 3);
  endfunction

  // rst_n releases both sides at once
  task automatic expect_ready_after_release(input string what);
    real expected = ready_rise_after(release_ns, host_edge_after(release_ns, 2));
    if (host_ready !== 1'b1 || expected < 0.0 || ready_rise_ns < release_ns ||
        ready_rise_ns > expected + 0.01 || ready_rise_ns < expected - 0.01)
      fail($sformatf("%s: host_ready rose at %.2f ns after the release at %.2f ns, expected %.2f ns", what,
                     ready_rise_ns, release_ns, expected));
    note($sformatf("%s: host_ready up at host_clk edge %0d after the release", what,
                   host_edges_between(release_ns, ready_rise_ns)));
  endtask

  // after a soft reset the host side leaves reset two host_clk edges after the 16 cycles that follow the
  // fall of host_ready, and the datapath source is released three clk edges after that
  task automatic expect_ready_after_soft(input real fall_ns, input string what);
    real host_out = host_edge_after(fall_ns + 16 * clk_period_ns, 2);
    real expected = ready_rise_after(clk_edge_after(host_out, 3), host_out);
    if (host_ready !== 1'b1 || host_out < 0.0 || expected < 0.0 || ready_rise_ns > expected + 0.01 ||
        ready_rise_ns < expected - 0.01)
      fail($sformatf("%s: host_ready rose at %.2f ns after its fall at %.2f ns, expected %.2f ns", what,
                     ready_rise_ns, fall_ns, expected));
    note($sformatf("%s: host_ready up at host_clk edge %0d after cycle 16 of the soft reset", what,
                   host_edges_between(fall_ns + 16 * clk_period_ns, ready_rise_ns)));
  endtask

  task automatic wait_ready(input int host_edges, input string what);
    for (int edge_count = 0; edge_count < host_edges && host_ready !== 1'b1; edge_count++)
      @(posedge host_clk);
    if (host_ready !== 1'b1)
      fail($sformatf("%s: host_ready still low %0d host_clk edges on", what, host_edges));
  endtask

  task automatic expect_reset_values(input string what);
    logic [31:0] value;
    reg_expect(ID, 32'h43455843, what);
    reg_expect(CONTROL, 32'h0, what);
    read_status(value);
    if (value !== 32'h0)
      fail($sformatf("%s: STATUS reads %08x after reset", what, value));
    reg_expect(ITERATIONS, 32'd32, what);
    reg_expect(PEAK_SQ, 32'hFFFFFFFF, what);
    reg_expect(FLOOR_SQ, 32'h0, what);
    reg_expect(CARRIER, 32'h0, what);
    reg_expect(PULL_SHIFT, 32'h0, what);
    reg_expect(PPS_PHASE, 32'h0, what);
    reg_expect(FRAME_POSITION, 32'h0, what);
    reg_expect(BIST_RESULT, 32'h0, what);
  endtask

  task automatic start_up(input real host_ns);
    host_period_ns = host_ns;
    rst_n = 1'b0;
    ready_low_required = 1'b1;
    wait_cycles(20);
    check_reset_outputs("power-on reset");
    rst_n = 1'b1;
    release_ns = $realtime;
    @(posedge host_clk);
    @(posedge host_clk);
    #0.1;
    ready_low_required = 1'b0;
    wait_ready(16, "after power-on reset");
    expect_ready_after_release("power-on reset");
    host.restart_watch();
    tx.park_check = 1'b1;
  endtask

  // a later part of a run starts from rst_n, held as long as at power-on
  // The output may still be streaming, and rst_n cuts tx_clk at once, so the monitor's quiet window
  // must open before rst_n falls.
  task automatic restart(input real host_ns);
    wait (!spi.busy);
    host.flush();
    tx.forget();
    sticky_may = '0;
    host_period_ns = host_ns;
    tx.quiet_until = cycle + 64;
    pulse_rst_n(20 * clk_period_ns);
    wait_ready(16, "after the restart");
    expect_ready_after_release("restart");
    host.restart_watch();
    tx.park_check = 1'b1;
  endtask

  // frame 0 and the first audio block, the frame being ready once its last block is complete
  task automatic fill_frame(input real host_ns, input bit with_audio);
    real saved = host_period_ns;
    logic [31:0] value;
    host_period_ns = host_ns;
    push_frame(0);
    if (with_audio)
      push_audio(0);
    wait_host_drained(400000, "frame 0");
    wait_cycles(40);
    read_status(value);
    if (!value[FRAME_ALIGNED] || !value[FRAME_READY])
      fail($sformatf("frame 0 sent but STATUS reads %08x", value));
    host_period_ns = saved;
  endtask

  // runs

  `include "carillon_exc_tb_runs.svh"

  initial begin
    $timeformat(-9, 1, " ns", 0);
    errors = 0;
    sticky_may = '0;
    ready_low_required = 1'b1;
    release_ns = 0.0;
    stream_checked = 0;
    control_value = 0;
    rst_n = 1'b0;
    pps = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    seed = 1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("seed=%d", seed));
    tx.trace = $test$plusargs("trace");
    void'($urandom(seed));

    $readmemh("tests/cases/frame0_words.hex", frame_words);
    $readmemh("tests/cases/audio_blocks.hex", audio_words);
    $readmemh("tests/cases/registers_workload.hex", registers_workload);
    $readmemh("tests/cases/registers_quick.hex", registers_quick);
    $readmemh("tests/cases/registers_zero.hex", registers_zero);
    $readmemh("tests/cases/tx_workload.hex", tx_workload);
    $readmemh("tests/cases/tx_quick.hex", tx_quick);
    $readmemh("tests/cases/tx_zero.hex", tx_zero);
    $readmemh("tests/cases/host_alone_workload.hex", alone_workload);
    $readmemh("tests/cases/host_alone_quick.hex", alone_quick);
    $readmemh("tests/cases/host_alone_zero.hex", alone_zero);
    $readmemh("tests/cases/table_atan.hex", atan_table);
    check_vectors();

    $readmemh("tests/cases/audio_levels.hex", audio_levels);
    $readmemh("tests/cases/registers_levels.hex", registers_levels);
    $readmemh("tests/cases/tx_levels.hex", tx_levels);
    if (test == "levels")
      check_levels_vectors();

    watchdog_cycles = run_limit(test);
    fork
      begin
        wait_until(watchdog_cycles);
        $display("error: watchdog, run %s passed %0d cycles", test, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    note($sformatf("run %s, seed %0d, clk %.3f ns", test, seed, clk_period_ns));
    case (test)
      "workload": run_workload();
      "spi": run_spi();
      "host_limits": run_host_limits();
      "frames": run_frames();
      "timer": run_timer();
      "standby": run_standby();
      "bist": run_bist();
      "reset_host": run_reset_host();
      "reset_soft": run_reset_soft();
      "reset_both": run_reset_both();
      "test_mode": run_test_mode();
      "levels": run_levels();
      default: fail($sformatf("unknown run %s", test));
    endcase

    errors += spi.errors + tx.errors;
    if (host.longest_low_ns > 0.0)
      note($sformatf("longest host_ready low %.0f ns (%0d cycles)", host.longest_low_ns,
                     longint'(host.longest_low_ns / clk_period_ns)));
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d samples compared, %0d SPI frames, %0d nibbles accepted", stream_checked, spi.frames,
                   host.accepted));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // a vector file that is missing or short leaves its last entry unwritten
  task automatic check_vectors();
    if (frame_words[2303] === 64'd0 || audio_words[VECTOR_SYMBOLS * AUDIO_WORDS - 1] === 64'd0 ||
        registers_workload[0] !== 32'd32 || registers_quick[4] === 32'd0 || registers_zero[3] === 32'd0 ||
        tx_workload[VECTOR_SYMBOLS * POSITIONS - 1] === 24'd0 || tx_quick[VECTOR_SYMBOLS * POSITIONS - 1] === 24'd0 ||
        tx_zero[VECTOR_SYMBOLS * POSITIONS - 1] === 24'd0 ||
        alone_workload[VECTOR_SYMBOLS * POSITIONS - 1] === 24'd0 ||
        alone_quick[VECTOR_SYMBOLS * POSITIONS - 1] === 24'd0 ||
        alone_zero[VECTOR_SYMBOLS * POSITIONS - 1] === 24'd0 ||
        $isunknown(atan_table[13]) || atan_table[13] === 16'd0)
      fail("test vectors in tests/cases are missing or short");
  endtask

endmodule
