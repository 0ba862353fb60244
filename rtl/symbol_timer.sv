module symbol_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pps,

  input  logic        run,
  input  logic        frame_ready_next,
  input  logic        loop_busy,
  input  logic        output_parked,
  input  logic        bist_busy,
  input  logic        bist_start,
  input  logic        soft_reset_request,
  input  logic        pps_sync_arm,
  input  logic [19:0] pps_phase,

  output logic        strobe,
  output logic        loop_start,
  output logic        loop_start_frame,
  output logic        output_start,
  output logic        output_stop,
  output logic        transform_active,
  output logic        output_active,
  output logic        standby,
  output logic        pps_error,
  output logic        pps_locked,
  output logic        pps_sync_taken
);

  localparam logic [19:0] SYMBOL_CYCLES = 20'd675000;
  localparam logic [19:0] LAST_COUNT = 20'd674999;

  // One second of 116,279,000 cycles is 172 symbols and 179,000 cycles. The window allows
  // 1,000 cycles of clock frequency error and two cycles of edge dating on either side.
  localparam logic [19:0] CHECK_LOW = 20'd177998;
  localparam logic [19:0] CHECK_HIGH = 20'd180002;

  typedef enum logic [1:0] {
    STANDBY,
    FIRST,
    RUNNING,
    STOPPING
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic [19:0] count_q;
  logic [19:0] count_next;
  logic        next_strobe;
  logic        start_allowed;
  logic        loop_start_next;
  logic        output_start_next;
  logic        output_stop_next;
  logic        strobe_q;
  logic        loop_start_q;
  logic        loop_start_frame_q;
  logic        output_start_q;
  logic        output_stop_q;
  logic        transform_active_q;
  logic        output_active_q;

  logic        pps_sync;
  logic        pps_last_q;
  logic        pps_edge;
  logic        output_stopped;
  logic        phase_load;
  logic        phase_check;
  logic [19:0] phase_value;
  logic [19:0] elapsed_q;
  logic        check_inside;
  logic        pps_locked_q;
  logic        pps_error_q;
  logic        pps_taken_q;

  // pps edge, dated at the synchronizer output
  sync_2ff u_pps_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (pps),
    .data_out (pps_sync)
  );

  assign pps_edge = pps_sync & ~pps_last_q;
  assign output_stopped = (state_q == STANDBY) || (state_q == FIRST);
  assign phase_load = pps_edge && pps_sync_arm && output_stopped;
  assign phase_check = pps_edge && pps_locked_q && !phase_load;
  assign phase_value = (pps_phase >= SYMBOL_CYCLES) ? 20'd0 : pps_phase;

  // symbol count
  assign next_strobe = phase_load ? (phase_value == 20'd0) : (count_q == LAST_COUNT);

  always_comb begin
    if (phase_load) begin
      count_next = phase_value;
    end else if (count_q == LAST_COUNT) begin
      count_next = 20'd0;
    end else begin
      count_next = count_q + 20'd1;
    end
  end

  // The count advances by one a cycle between pps edges, so its advance
  // since the last edge is the number of cycles since then, modulo a symbol.
  // A loaded phase restarts it as well, being PPS_PHASE - 1 in the edge cycle.
  assign check_inside = (elapsed_q >= CHECK_LOW) && (elapsed_q <= CHECK_HIGH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q      <= 20'd0;
      strobe_q     <= 1'b1;
      pps_last_q   <= 1'b0;
      elapsed_q    <= 20'd0;
      pps_locked_q <= 1'b0;
      pps_error_q  <= 1'b0;
      pps_taken_q  <= 1'b0;
    end else begin
      count_q     <= count_next;
      strobe_q    <= next_strobe;
      pps_last_q  <= pps_sync;
      pps_error_q <= phase_check && !check_inside;
      pps_taken_q <= phase_load;
      if (pps_edge) begin
        elapsed_q <= 20'd1;
      end else if (elapsed_q == LAST_COUNT) begin
        elapsed_q <= 20'd0;
      end else begin
        elapsed_q <= elapsed_q + 20'd1;
      end
      if (phase_load) begin
        pps_locked_q <= 1'b1;
      end
    end
  end

  // Run and standby. Every decision is taken in the cycle before the strobe,
  // so the branch gates open and the branch resets release at the edge that
  // starts the strobe cycle. The frame buffer acts on the strobe in the
  // strobe cycle, so the decision reads its ready as it stands then.
  assign start_allowed = run && frame_ready_next && !bist_busy && !bist_start;

  always_comb begin
    state_next = state_q;
    loop_start_next = 1'b0;
    output_start_next = 1'b0;
    output_stop_next = 1'b0;
    case (state_q)
      STANDBY: begin
        if (next_strobe && start_allowed) begin
          state_next = FIRST;
          loop_start_next = 1'b1;
        end
      end
      FIRST: begin
        if (next_strobe) begin
          if (run) begin
            state_next = RUNNING;
            loop_start_next = 1'b1;
            output_start_next = 1'b1;
          end else begin
            state_next = STANDBY;
          end
        end
      end
      RUNNING: begin
        if (next_strobe) begin
          if (run) begin
            loop_start_next = 1'b1;
            output_start_next = 1'b1;
          end else begin
            state_next = STOPPING;
            output_stop_next = 1'b1;
          end
        end
      end
      STOPPING: begin
        if (output_parked && !output_stop_q && !loop_busy) begin
          state_next = STANDBY;
        end
      end
      default: begin
        state_next = STANDBY;
      end
    endcase

    if (soft_reset_request) begin
      state_next = STANDBY;
      loop_start_next = 1'b0;
      output_start_next = 1'b0;
      output_stop_next = 1'b0;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q            <= STANDBY;
      loop_start_q       <= 1'b0;
      output_start_q     <= 1'b0;
      output_stop_q      <= 1'b0;
      transform_active_q <= 1'b0;
      output_active_q    <= 1'b0;
    end else begin
      state_q            <= state_next;
      loop_start_q       <= loop_start_next;
      output_start_q     <= output_start_next;
      output_stop_q      <= output_stop_next;
      transform_active_q <= (state_next == FIRST) || (state_next == RUNNING) || (state_next == STOPPING && loop_busy);
      output_active_q    <= state_next != STANDBY;
    end
  end

  // The frame buffer takes its own copy of the loop start, because the
  // original drives every unit of the loop. Both blocks carry the keep
  // attribute, since synthesis merges an unkept register into a kept twin.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_start_frame_q <= 1'b0;
    end else begin
      loop_start_frame_q <= loop_start_next;
    end
  end

  assign strobe = strobe_q;
  assign loop_start = loop_start_q;
  assign loop_start_frame = loop_start_frame_q;
  assign output_start = output_start_q;
  assign output_stop = output_stop_q;
  assign transform_active = transform_active_q;
  assign output_active = output_active_q;
  assign standby = state_q == STANDBY;
  assign pps_error = pps_error_q;
  assign pps_locked = pps_locked_q;
  assign pps_sync_taken = pps_taken_q;

endmodule
