module carillon_core #(
  parameter int BUTTERFLY_UNITS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        host_clk,
  input  logic [3:0]  host_data,
  input  logic        host_valid,
  input  logic        host_sof,
  output logic        host_ready,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        pps,
  output logic        alarm,

  output logic        tx_clk,
  output logic [11:0] tx_data,
  output logic        tx_strobe
);

  // clocks and resets
  logic clk_trunk;
  logic clk_frame_read;
  logic clk_transform;
  logic clk_output;
  logic clk_bist;
  logic host_clk_muxed;
  logic spi_clk_muxed;
  logic rst_trunk_n;
  logic rst_host_n;
  logic rst_north_n;
  logic rst_centre_n;
  logic rst_south_n;
  logic rst_west_n;
  logic rst_transform_n;
  logic rst_mapper_n;
  logic rst_output_n;
  logic rst_spi_n;

  // symbol timing
  logic strobe;
  logic loop_start;
  logic loop_start_frame;
  logic output_start;
  logic output_stop;
  logic transform_active;
  logic output_active;
  logic standby;
  logic output_parked;
  logic pps_error;
  logic pps_locked;
  logic pps_sync_taken;

  // register file
  logic        run;
  logic        soft_reset_request;
  logic        pps_sync_arm;
  logic [19:0] pps_phase;
  logic        bist_start;
  logic [5:0]  shadow_iterations;
  logic [31:0] shadow_peak_sq;
  logic [31:0] shadow_floor_sq;
  logic [15:0] shadow_carrier;
  logic [3:0]  shadow_pull_shift;

  // spi
  logic [6:0]  spi_address;
  logic [31:0] spi_write_data;
  logic        spi_write_toggle;
  logic        spi_read_toggle;
  logic [31:0] read_hold_data;
  logic        read_ack_toggle;

  // host port
  logic       push;
  logic [4:0] push_entry;
  logic       entry_pop;
  logic       entry_valid;
  logic [4:0] entry;

  // frame buffer
  logic        coded_read;
  logic [3:0]  coded_word;
  logic        coded_valid;
  logic [63:0] coded_data;
  logic        loop_audio_read;
  logic [6:0]  loop_audio_word;
  logic        loop_audio_valid;
  logic [63:0] loop_audio_data;
  logic        send_audio_read;
  logic [6:0]  send_audio_word;
  logic        send_audio_grant;
  logic        send_audio_valid;
  logic [63:0] send_audio_data;
  logic        frame_aligned;
  logic        frame_ready;
  logic        frame_ready_next;
  logic [7:0]  frame_position;
  logic        audio_late;
  logic        block_late;
  logic        frame_slip;

  // loop
  logic        loop_busy;
  logic        composite_done;
  logic        map_start;
  logic        map_done;
  logic        map_write_enable;
  logic [9:0]  map_write_address;
  logic [31:0] map_write_data;
  logic        map_idle_write;
  logic [8:0]  map_idle_address;
  logic [63:0] map_idle_write_data;

  logic                                  envelope_start;
  logic                                  envelope_copy;
  logic                                  envelope_done;
  logic                                  envelope_read_enable;
  logic [BUTTERFLY_UNITS-1:0][9:0]       envelope_read_address;
  logic                                  envelope_write_enable;
  logic [BUTTERFLY_UNITS-1:0][9:0]       envelope_write_address;
  logic [BUTTERFLY_UNITS-1:0][31:0]      envelope_write_data;
  logic                                  envelope_idle_write;
  logic [8:0]                            envelope_idle_address;
  logic [63:0]                           envelope_idle_write_data;
  logic [BUTTERFLY_UNITS-1:0][31:0]      sample_data;
  logic [BUTTERFLY_UNITS-1:0][15:0]      square_real;
  logic [BUTTERFLY_UNITS-1:0][15:0]      square_imag;
  logic [BUTTERFLY_UNITS-1:0][15:0]      gain;
  logic [BUTTERFLY_UNITS-1:0][15:0]      scale_real;
  logic [BUTTERFLY_UNITS-1:0][15:0]      scale_imag;
  logic [BUTTERFLY_UNITS-1:0][3:0][31:0] product;

  logic        projection_start;
  logic        projection_done;
  logic        projection_read_enable;
  logic [9:0]  projection_read_address;
  logic        projection_write_enable;
  logic [9:0]  projection_write_address;
  logic [31:0] projection_write_data;
  logic        projection_idle_read;
  logic [8:0]  projection_idle_address;
  logic [31:0] bin_data;

  // symbol buffer
  logic        idle_enable;
  logic        idle_write;
  logic [8:0]  idle_address;
  logic [63:0] idle_write_data;
  logic [63:0] idle_read_data;
  logic        stream_read;
  logic [8:0]  stream_address;
  logic [63:0] stream_data;
  logic        stream_complete;

  // output
  logic streaming;
  logic composite_late;

  // memory bist
  logic        bist_busy;
  logic        bist_busy_frame;
  logic        bist_done;
  logic [10:0] bist_result;
  logic        bist_fail;
  logic        bist_enable;
  logic        bist_read;
  logic        bist_write;
  logic [8:0]  bist_address;
  logic        bist_value;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [4:0]  bist_fail_frame;
  logic [3:0]  bist_fail_bank;
  logic [1:0]  bist_fail_symbol;

  clock_reset u_clock_reset (
    .clk,
    .rst_n,
    .test_mode,
    .scan_en,
    .host_clk,
    .spi_sck,
    .spi_cs_n,
    .soft_reset_request,
    .transform_active,
    .output_active,
    .bist_busy,
    .bist_start,
    .run,
    .standby,
    .clk_trunk,
    .clk_frame_read,
    .clk_transform,
    .clk_output,
    .clk_bist,
    .host_clk_muxed,
    .spi_clk_muxed,
    .rst_trunk_n,
    .rst_host_n,
    .rst_north_n,
    .rst_centre_n,
    .rst_south_n,
    .rst_west_n,
    .rst_transform_n,
    .rst_mapper_n,
    .rst_output_n,
    .rst_spi_n
  );

  // host port
  host_rx u_host_rx (
    .host_clk   (host_clk_muxed),
    .rst_n      (rst_host_n),
    .host_data,
    .host_valid,
    .host_sof,
    .host_ready,
    .push,
    .push_entry
  );

  host_fifo u_host_fifo (
    .host_clk   (host_clk_muxed),
    .rst_host_n,
    .push,
    .push_entry,
    .host_ready,
    .clk        (clk_trunk),
    .rst_n      (rst_west_n),
    .entry_pop,
    .entry_valid,
    .entry
  );

  frame_buffer u_frame_buffer (
    .clk        (clk_trunk),
    .read_clk   (clk_frame_read),
    .rst_n      (rst_north_n),
    .entry_valid,
    .entry,
    .entry_pop,
    .strobe,
    .loop_start (loop_start_frame),
    .transform_active,
    .output_active,
    .bist_busy  (bist_busy_frame),
    .coded_read,
    .coded_word,
    .coded_valid,
    .coded_data,
    .loop_audio_read,
    .loop_audio_word,
    .loop_audio_valid,
    .loop_audio_data,
    .send_audio_read,
    .send_audio_word,
    .send_audio_grant,
    .send_audio_valid,
    .send_audio_data,
    .frame_aligned,
    .frame_ready,
    .frame_ready_next,
    .frame_position,
    .audio_late,
    .block_late,
    .frame_slip,
    .bist_clk   (clk_bist),
    .bist_rst_n (rst_north_n),
    .bist_rst_south_n (rst_south_n),
    .bist_enable,
    .bist_read,
    .bist_write,
    .bist_address,
    .bist_value,
    .bist_check,
    .bist_expect,
    .bist_clear,
    .bist_fail_frame
  );

  // loop
  mapper u_mapper (
    .clk        (clk_transform),
    .rst_n      (rst_mapper_n),
    .loop_start,
    .map_start,
    .map_done,
    .coded_read,
    .coded_word,
    .coded_valid,
    .coded_data,
    .map_write_enable,
    .map_write_address,
    .map_write_data,
    .map_idle_write,
    .map_idle_address,
    .map_idle_write_data
  );

  xform_engine #(
    .BUTTERFLY_UNITS(BUTTERFLY_UNITS)
  ) u_xform_engine (
    .clk        (clk_transform),
    .rst_n      (rst_transform_n),
    .bist_clk   (clk_bist),
    .bist_rst_n (rst_centre_n),
    .loop_start,
    .shadow_iterations,
    .loop_busy,
    .composite_done,
    .map_start,
    .map_done,
    .map_write_enable,
    .map_write_address,
    .map_write_data,
    .map_idle_write,
    .map_idle_address,
    .map_idle_write_data,
    .envelope_start,
    .envelope_copy,
    .envelope_done,
    .envelope_read_enable,
    .envelope_read_address,
    .envelope_write_enable,
    .envelope_write_address,
    .envelope_write_data,
    .envelope_idle_write,
    .envelope_idle_address,
    .envelope_idle_write_data,
    .sample_data,
    .square_real,
    .square_imag,
    .gain,
    .scale_real,
    .scale_imag,
    .product,
    .projection_start,
    .projection_done,
    .projection_read_enable,
    .projection_read_address,
    .projection_write_enable,
    .projection_write_address,
    .projection_write_data,
    .projection_idle_read,
    .projection_idle_address,
    .bin_data,
    .idle_enable,
    .idle_write,
    .idle_address,
    .idle_write_data,
    .bist_enable,
    .bist_read,
    .bist_write,
    .bist_address,
    .bist_value,
    .bist_check,
    .bist_expect,
    .bist_clear,
    .bist_fail_bank
  );

  envelope #(
    .BUTTERFLY_UNITS(BUTTERFLY_UNITS)
  ) u_envelope (
    .clk        (clk_transform),
    .rst_n      (rst_transform_n),
    .loop_start,
    .envelope_start,
    .envelope_copy,
    .envelope_done,
    .shadow_carrier,
    .shadow_peak_sq,
    .shadow_floor_sq,
    .loop_audio_read,
    .loop_audio_word,
    .loop_audio_valid,
    .loop_audio_data,
    .envelope_read_enable,
    .envelope_read_address,
    .sample_data,
    .envelope_write_enable,
    .envelope_write_address,
    .envelope_write_data,
    .square_real,
    .square_imag,
    .gain,
    .scale_real,
    .scale_imag,
    .product,
    .envelope_idle_write,
    .envelope_idle_address,
    .envelope_idle_write_data
  );

  projection u_projection (
    .clk        (clk_transform),
    .rst_n      (rst_transform_n),
    .loop_start,
    .projection_start,
    .projection_done,
    .shadow_pull_shift,
    .projection_read_enable,
    .projection_read_address,
    .bin_data,
    .projection_write_enable,
    .projection_write_address,
    .projection_write_data,
    .projection_idle_read,
    .projection_idle_address,
    .idle_read_data
  );

  // output
  symbol_buffer u_symbol_buffer (
    .clk        (clk_output),
    .rst_n      (rst_output_n),
    .bist_clk   (clk_bist),
    .bist_rst_n (rst_south_n),
    .output_start,
    .composite_done,
    .stream_complete,
    .idle_enable,
    .idle_write,
    .idle_address,
    .idle_write_data,
    .idle_read_data,
    .stream_read,
    .stream_address,
    .stream_data,
    .bist_enable,
    .bist_read,
    .bist_write,
    .bist_address,
    .bist_value,
    .bist_check,
    .bist_expect,
    .bist_clear,
    .bist_fail_symbol
  );

  output_unit u_output_unit (
    .clk        (clk_output),
    .rst_n      (rst_output_n),
    .output_start,
    .output_stop,
    .shadow_carrier,
    .stream_complete,
    .stream_read,
    .stream_address,
    .stream_data,
    .send_audio_read,
    .send_audio_word,
    .send_audio_grant,
    .send_audio_valid,
    .send_audio_data,
    .tx_clk,
    .tx_data,
    .tx_strobe,
    .output_parked,
    .streaming,
    .composite_late
  );

  // control
  spi_slave u_spi_slave (
    .spi_clk    (spi_clk_muxed),
    .rst_spi_n,
    .rst_n      (rst_trunk_n),
    .spi_mosi,
    .spi_miso,
    .spi_address,
    .spi_write_data,
    .spi_write_toggle,
    .spi_read_toggle,
    .read_hold_data,
    .read_ack_toggle
  );

  regfile u_regfile (
    .clk        (clk_trunk),
    .rst_n      (rst_trunk_n),
    .spi_address,
    .spi_write_data,
    .spi_write_toggle,
    .spi_read_toggle,
    .read_hold_data,
    .read_ack_toggle,
    .pps_error,
    .composite_late,
    .audio_late,
    .block_late,
    .frame_slip,
    .bist_fail,
    .streaming,
    .loop_running (loop_busy),
    .frame_aligned,
    .frame_ready,
    .pps_locked,
    .bist_busy,
    .bist_done,
    .frame_position,
    .bist_result,
    .loop_start,
    .standby,
    .pps_sync_taken,
    .run,
    .soft_reset_request,
    .pps_sync_arm,
    .pps_phase,
    .bist_start,
    .shadow_iterations,
    .shadow_peak_sq,
    .shadow_floor_sq,
    .shadow_carrier,
    .shadow_pull_shift,
    .alarm
  );

  symbol_timer u_symbol_timer (
    .clk        (clk_trunk),
    .rst_n      (rst_trunk_n),
    .pps,
    .run,
    .frame_ready_next,
    .loop_busy,
    .output_parked,
    .bist_busy,
    .bist_start,
    .soft_reset_request,
    .pps_sync_arm,
    .pps_phase,
    .strobe,
    .loop_start,
    .loop_start_frame,
    .output_start,
    .output_stop,
    .transform_active,
    .output_active,
    .standby,
    .pps_error,
    .pps_locked,
    .pps_sync_taken
  );

  mbist_ctrl u_mbist_ctrl (
    .clk        (clk_trunk),
    .rst_n      (rst_south_n),
    .bist_clk   (clk_bist),
    .bist_start,
    .standby,
    .bist_busy,
    .bist_busy_frame,
    .bist_done,
    .bist_result,
    .bist_fail,
    .bist_fail_frame,
    .bist_fail_bank,
    .bist_fail_symbol,
    .bist_enable,
    .bist_read,
    .bist_write,
    .bist_address,
    .bist_value,
    .bist_check,
    .bist_expect,
    .bist_clear
  );

endmodule
