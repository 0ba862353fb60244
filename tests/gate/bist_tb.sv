`timescale 1ns/1ps

module bist_tb;

  localparam real CLK_PERIOD_NS = 8.6;
  localparam real HOST_PERIOD_NS = 40.0;
  localparam longint LIMIT_CYCLES = 300000;

  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] BIST_RESULT = 7'h0A;
  localparam logic [31:0] BIST_START = 32'h8;
  localparam int BIST_FAIL = 5;
  localparam int BIST_BUSY = 13;
  localparam int BIST_DONE = 14;

  logic        clk;
  logic        host_clk;
  logic        rst_n;
  wire  [3:0]  scan_out;
  wire         host_ready;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         alarm;
  wire         tx_clk;
  wire  [11:0] tx_data;
  wire         tx_strobe;

  carillon_exc dut (
    .clk,
    .rst_n,
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out,
    .host_clk,
    .host_data(4'h0),
    .host_valid(1'b0),
    .host_sof(1'b0),
    .host_ready,
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso,
    .pps(1'b0),
    .alarm,
    .tx_clk,
    .tx_data,
    .tx_strobe
  );

  spi_master spi (
    .clk,
    .sck(spi_sck),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  longint cycle;
  int stuck;
  string names [11] = '{"F0", "F1", "F2", "F3", "F4", "B0", "B1", "B2", "B3", "S0", "S1"};

  initial begin
    clk = 1'b0;
    host_clk = 1'b0;
    cycle = 0;
    fork
      forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
      begin
        #3.3;
        forever #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
      end
    join_none
  end

  always @(negedge clk)
    cycle <= cycle + 1;

  // the negative test: bit 3 of one macro's read data stuck at 0, macros in BIST_RESULT order
  initial begin
    stuck = -1;
    void'($value$plusargs("stuck=%d", stuck));
    case (stuck)
      0: force dut.\u_core.u_frame_buffer.u_frame_0.u_macro .A_DOUT[3] = 1'b0;
      1: force dut.\u_core.u_frame_buffer.u_frame_1.u_macro .A_DOUT[3] = 1'b0;
      2: force dut.\u_core.u_frame_buffer.u_frame_2.u_macro .A_DOUT[3] = 1'b0;
      3: force dut.\u_core.u_frame_buffer.u_frame_3.u_macro .A_DOUT[3] = 1'b0;
      4: force dut.\u_core.u_frame_buffer.u_frame_4.u_macro .A_DOUT[3] = 1'b0;
      5: force dut.\u_core.u_xform_engine.u_bank_0.u_macro .A_DOUT[3] = 1'b0;
      6: force dut.\u_core.u_xform_engine.u_bank_1.u_macro .A_DOUT[3] = 1'b0;
      7: force dut.\u_core.u_xform_engine.u_bank_2.u_macro .A_DOUT[3] = 1'b0;
      8: force dut.\u_core.u_xform_engine.u_bank_3.u_macro .A_DOUT[3] = 1'b0;
      9: force dut.\u_core.u_symbol_buffer.u_symbol_0.u_macro .A_DOUT[3] = 1'b0;
      10: force dut.\u_core.u_symbol_buffer.u_symbol_1.u_macro .A_DOUT[3] = 1'b0;
      default: ;
    endcase
    if (stuck >= 0 && stuck < 11)
      $display("bit 3 of the read data of %s forced to 0", names[stuck]);
  end

  initial begin
    logic [31:0] status;
    logic [31:0] result;
    longint started;
    int errors;

    errors = 0;
    rst_n = 1'b0;
    #(CLK_PERIOD_NS * 20);
    rst_n = 1'b1;
    #(HOST_PERIOD_NS * 4);

    spi.read(STATUS, status);
    if (status[BIST_BUSY] || status[BIST_DONE] || status[BIST_FAIL]) begin
      $display("error: STATUS %08x before BIST_START", status);
      errors++;
    end

    spi.write(CONTROL, BIST_START);
    started = cycle;
    spi.read(STATUS, status);
    if (!status[BIST_BUSY]) begin
      $display("error: BIST_BUSY clear after BIST_START (STATUS %08x)", status);
      errors++;
    end

    while (!status[BIST_DONE] && cycle < started + LIMIT_CYCLES)
      spi.read(STATUS, status);
    spi.read(BIST_RESULT, result);
    $display("BIST done after %0d cycles, STATUS %08x, BIST_RESULT %08x, alarm %b", cycle - started, status,
             result, alarm);

    if (!status[BIST_DONE] || status[BIST_BUSY]) begin
      $display("error: BIST not done within %0d cycles (STATUS %08x)", LIMIT_CYCLES, status);
      errors++;
    end
    for (int index = 0; index < 11; index++) begin
      $display("%s %s", names[index], result[index] === 1'b0 ? "pass" : "FAIL");
      if (result[index] !== 1'b0)
        errors++;
    end
    if (result[31:11] !== '0 || status[BIST_FAIL] !== 1'b0 || alarm !== 1'b0) begin
      $display("error: BIST_RESULT %08x, BIST_FAIL %b, alarm %b", result, status[BIST_FAIL], alarm);
      errors++;
    end
    if (spi.errors != 0)
      errors++;

    $display("%s", errors == 0 ? "GATE BIST PASS" : "GATE BIST FAIL");
    $finish;
  end

  initial begin
    #(CLK_PERIOD_NS * (LIMIT_CYCLES + 50000));
    $display("error: watchdog");
    $display("GATE BIST FAIL");
    $finish;
  end

endmodule
