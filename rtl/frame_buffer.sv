module frame_buffer (
  input  logic        clk,
  input  logic        read_clk,
  input  logic        rst_n,

  // host fifo
  input  logic        entry_valid,
  input  logic [4:0]  entry,
  output logic        entry_pop,

  // symbol timing
  input  logic        strobe,
  input  logic        loop_start,
  input  logic        transform_active,
  input  logic        output_active,
  input  logic        bist_busy,

  // mapper
  input  logic        coded_read,
  input  logic [3:0]  coded_word,
  output logic        coded_valid,
  output logic [63:0] coded_data,

  // envelope
  input  logic        loop_audio_read,
  input  logic [6:0]  loop_audio_word,
  output logic        loop_audio_valid,
  output logic [63:0] loop_audio_data,

  // output unit
  input  logic        send_audio_read,
  input  logic [6:0]  send_audio_word,
  output logic        send_audio_grant,
  output logic        send_audio_valid,
  output logic [63:0] send_audio_data,

  // state and status
  output logic        frame_aligned,
  output logic        frame_ready,
  output logic        frame_ready_next,
  output logic [7:0]  frame_position,
  output logic        audio_late,
  output logic        block_late,
  output logic        frame_slip,

  // memory bist
  input  logic        bist_clk,
  input  logic        bist_rst_n,
  input  logic        bist_rst_south_n,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_value,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [4:0]  bist_fail_frame
);

  localparam int MACROS = 5;

  localparam logic [3:0] TYPE_CODED = 4'd1;
  localparam logic [3:0] TYPE_AUDIO = 4'd2;
  localparam logic [3:0] TYPE_FRAME_START = 4'd3;

  localparam logic [10:0] CODED_LAST_NIBBLE = 11'd143;
  localparam logic [10:0] AUDIO_LAST_NIBBLE = 11'd1079;
  localparam logic [6:0] CODED_LAST_WORD = 7'd8;
  localparam logic [6:0] AUDIO_LAST_WORD = 7'd67;
  localparam logic [8:0] ALL_BLOCKS = 9'd256;

  // Interleaver coefficients of Q^0 and Q^1 as residues mod 256 and mod 9:
  // 1033 = 9 (mod 256) = 7 (mod 9) and 577 = 65 (mod 256) = 1 (mod 9).
  localparam logic [7:0] BETA_LOW_STEP = 8'd65;
  localparam logic [7:0] FIRST_ALPHA_LOW = 8'd9;
  localparam logic [3:0] FIRST_ALPHA_NINE = 4'd7;
  localparam logic [7:0] FIRST_BETA_LOW = 8'd65;
  localparam logic [3:0] FIRST_BETA_NINE = 4'd1;

  // audio slot rows in the fifth macro, 2304 + 68 slot - 2048
  localparam logic [8:0] SLOT_ROW_0 = 9'd256;
  localparam logic [8:0] SLOT_ROW_1 = 9'd324;
  localparam logic [8:0] SLOT_ROW_2 = 9'd392;

  typedef enum logic [1:0] {
    BLOCK_NONE,
    BLOCK_CODED,
    BLOCK_AUDIO
  } block_t;

  // A frame address t < 2304 is held as (t mod 256, t mod 9). The
  // interleaver's affine steps then need only 8-bit and mod-9 adds, and the
  // macro row follows from t = low + 256 k with k = 7 (nine - low) mod 9.
  function automatic logic [3:0] add_nine(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 5'd9) ? 4'(sum - 5'd9) : sum[3:0];
  endfunction

  function automatic logic [3:0] times_seven_nine(input logic [3:0] value);
    logic [3:0] result;
    case (value)
      4'd1: result = 4'd7;
      4'd2: result = 4'd5;
      4'd3: result = 4'd3;
      4'd4: result = 4'd1;
      4'd5: result = 4'd8;
      4'd6: result = 4'd6;
      4'd7: result = 4'd4;
      4'd8: result = 4'd2;
      default: result = 4'd0;
    endcase
    return result;
  endfunction

  function automatic logic [7:0] times_nine(input logic [7:0] value);
    return {value[4:0], 3'b000} + value;
  endfunction

  function automatic logic [11:0] to_address(input logic [7:0] low, input logic [3:0] nine);
    logic [4:0] digits;
    logic [3:0] low_nine;
    logic [3:0] difference;
    // 8 = -1 and 64 = 1 (mod 9), so the octal digits of low give its residue
    digits = {2'b00, low[2:0]} + {3'b000, low[7:6]} + 5'd9 - {2'b00, low[5:3]};
    if (digits >= 5'd18) begin
      low_nine = 4'(digits - 5'd18);
    end else if (digits >= 5'd9) begin
      low_nine = 4'(digits - 5'd9);
    end else begin
      low_nine = digits[3:0];
    end
    difference = add_nine(nine, 4'd9 - low_nine);
    return {times_seven_nine(difference), low};
  endfunction

  function automatic logic [8:0] limit_blocks(input logic [9:0] sum);
    return (sum > {1'b0, ALL_BLOCKS}) ? ALL_BLOCKS : sum[8:0];
  endfunction

  function automatic logic [4:0] macro_select(input logic [2:0] index);
    return 5'b00001 << index;
  endfunction

  function automatic logic [8:0] slot_row(input logic [1:0] slot);
    logic [8:0] row;
    case (slot)
      2'd1: row = SLOT_ROW_1;
      2'd2: row = SLOT_ROW_2;
      default: row = SLOT_ROW_0;
    endcase
    return row;
  endfunction

  // frame state
  logic        aligned_q;
  logic        ready_q;
  logic        ready_next;
  logic        first_frame_q;
  logic [7:0]  position_q;
  logic [8:0]  free_blocks_q;
  logic [1:0]  release_count;
  logic [4:0][8:0] free_blocks_step;
  logic [8:0]  free_blocks_next;

  // writer: coefficients of its frame, block base and running word address
  logic [7:0]  write_alpha_low_q;
  logic [3:0]  write_alpha_nine_q;
  logic [7:0]  write_beta_low_q;
  logic [3:0]  write_beta_nine_q;
  logic [7:0]  write_base_low_q;
  logic [7:0]  write_low_q;
  logic [3:0]  write_nine_q;
  logic [11:0] write_address_q;
  logic [7:0]  write_block_q;
  logic        write_started_q;
  logic [7:0]  write_low_next;
  logic [3:0]  write_nine_next;
  logic        write_move;
  logic        write_frame_end;
  logic [7:0]  write_low_new;
  logic [3:0]  write_nine_new;
  logic [7:0]  write_beta_low_next;
  logic [3:0]  write_beta_nine_next;
  logic [11:0] write_frame_address_q;
  logic [11:0] write_address_new;

  // reader: coefficients one frame ahead of the frame being read
  logic [7:0]  read_alpha_low_q;
  logic [3:0]  read_alpha_nine_q;
  logic [7:0]  read_beta_low_q;
  logic [3:0]  read_beta_nine_q;
  logic [7:0]  read_base_low_q;
  logic [7:0]  read_beta_low_next;
  logic [3:0]  read_beta_nine_next;

  // mapper's running address for the symbol in the loop
  logic [7:0]  coded_low_q;
  logic [3:0]  coded_nine_q;
  logic [7:0]  coded_step_low_q;
  logic [3:0]  coded_step_nine_q;
  logic [11:0] coded_address_q;
  logic [7:0]  coded_low_next;
  logic [3:0]  coded_nine_next;
  logic        coded_load;
  logic [7:0]  coded_low_new;
  logic [3:0]  coded_nine_new;
  logic [11:0] coded_base_address;
  logic [11:0] coded_step_address;

  // parser
  block_t      block_q;
  logic [10:0] count_q;
  logic [63:0] word_q;
  logic        write_pending_q;
  logic        write_audio_q;
  logic [6:0]  write_word_q;
  logic [1:0]  audio_slot_q;

  // audio ring
  logic [1:0]  arriving_q;
  logic [1:0]  loop_slot;
  logic [1:0]  send_slot;
  logic        arriving_complete_q;

  // type nibble decisions
  logic        entry_sof;
  logic [3:0]  entry_nibble;
  logic        stopped;
  logic        realign;
  logic        slip;
  logic        coded_type;
  logic        coded_accept;
  logic        type_wait;
  logic        pop;
  logic        pop_type;
  logic        pop_data;
  logic        word_done;
  logic        block_done;

  // writes and releases
  logic        write_grant;
  logic        coded_write_grant;
  logic        coded_block_complete;
  logic        frame_complete;
  logic        audio_block_complete;
  logic        audio_complete_arriving;
  logic        strobe_taken;
  logic        strobe_release;
  logic        mapper_release_q;
  logic        mapping_q;
  logic        abandoned_release;

  // access pipeline
  logic        coded_request;
  logic        loop_request;
  logic        send_read_q;
  logic [6:0]  send_word_q;
  logic        send_request;
  logic        any_request;
  logic [4:0]  request_select;
  logic [8:0]  request_row;
  logic [1:0]  audio_slot;
  logic [6:0]  audio_word;
  logic [4:0]  access_select_q;
  logic        access_write_q;
  logic [8:0]  access_row_q;
  logic        access_zero_low_q;
  logic [2:0]  access_port_q;
  logic [4:0]  read_select_2_q;
  logic [2:0]  read_port_2_q;
  logic [4:0]  read_select_3_q;
  logic [2:0]  read_port_3_q;
  logic [63:0] write_data;
  logic [63:0] macro_read_data [MACROS];
  logic [63:0] read_merge;
  logic [63:0] data_q;
  logic [2:0]  valid_q;
  logic        audio_late_q;
  logic        block_late_q;
  logic        frame_slip_q;

  // type nibble decisions
  assign entry_sof = entry[4];
  assign entry_nibble = entry[3:0];
  assign stopped = !transform_active && !output_active;
  assign coded_type = (entry_nibble == TYPE_CODED) || (entry_nibble == TYPE_FRAME_START);

  // A frame start aligns an unaligned buffer, and realigns out of sequence
  // while the output is stopped. In sequence it is an ordinary block 0.
  assign realign = (entry_nibble == TYPE_FRAME_START) && (!aligned_q || (stopped && write_started_q));
  assign slip = (entry_nibble == TYPE_FRAME_START) && aligned_q && write_started_q;
  assign coded_accept = coded_type && aligned_q && !realign;

  // a block that finds no free storage stays in the fifo
  assign type_wait = entry_sof && ((coded_accept && free_blocks_q == 9'd0) ||
                                   (entry_nibble == TYPE_AUDIO && arriving_complete_q));
  assign pop = entry_valid && !write_pending_q && !bist_busy && !type_wait;
  assign pop_type = pop && entry_sof;
  assign pop_data = pop && !entry_sof && block_q != BLOCK_NONE;
  assign word_done = pop_data && (count_q[3:0] == 4'hF || count_q == AUDIO_LAST_NIBBLE);
  assign block_done = pop_data && (block_q == BLOCK_CODED ? count_q == CODED_LAST_NIBBLE : count_q == AUDIO_LAST_NIBBLE);
  assign entry_pop = pop;

  // writes, below the loop ports and above the output unit
  assign write_grant = write_pending_q && !coded_read && !loop_audio_read && !bist_busy;
  assign coded_write_grant = write_grant && !write_audio_q;
  assign coded_block_complete = coded_write_grant && write_word_q == CODED_LAST_WORD;
  assign frame_complete = coded_block_complete && write_block_q == 8'hFF;
  assign audio_block_complete = write_grant && write_audio_q && write_word_q == AUDIO_LAST_WORD;
  assign audio_complete_arriving = audio_block_complete && audio_slot_q == arriving_q;

  // the strobe takes the symbol at the position, and frees it at once when no loop starts
  assign strobe_taken = strobe && ready_q;
  assign strobe_release = strobe_taken && !loop_start;

  // A loop abandoned by the next loop start may not have read its ninth
  // word, so its symbol is freed at that strobe to keep the count whole.
  assign abandoned_release = strobe_taken && mapping_q && !mapper_release_q;

  // coefficient and address steps
  assign write_low_next = write_low_q + write_alpha_low_q;
  assign write_nine_next = add_nine(write_nine_q, write_alpha_nine_q);
  assign write_beta_low_next = times_nine(write_beta_low_q) + BETA_LOW_STEP;
  assign write_beta_nine_next = add_nine(times_seven_nine(write_beta_nine_q), 4'd1);
  assign read_beta_low_next = times_nine(read_beta_low_q) + BETA_LOW_STEP;
  assign read_beta_nine_next = add_nine(times_seven_nine(read_beta_nine_q), 4'd1);
  assign coded_low_next = coded_low_q + coded_step_low_q;
  assign coded_nine_next = add_nine(coded_nine_q, coded_step_nine_q);

  // Free storage, saturating at one frame. Every change from -1 to +3 is
  // formed from the count alone, and the late release and write strobes
  // only select one.
  always_comb begin
    for (int change = 0; change < 5; change++) begin
      free_blocks_step[change] = limit_blocks({1'b0, free_blocks_q} + 10'(change) - 10'd1);
    end
  end

  assign release_count = 2'(strobe_release) + 2'(mapper_release_q) + 2'(abandoned_release);
  assign free_blocks_next = free_blocks_step[3'(release_count) + 3'(!coded_block_complete)];

  // The symbol timer decides a strobe in the cycle before it, and this block
  // acts on it in the strobe cycle with ready_q. The timer therefore reads
  // the ready of the strobe cycle, with this cycle's frame completion,
  // realignment and BIST applied, and both see one frame state.
  always_comb begin
    if (bist_busy || (pop_type && realign)) begin
      ready_next = 1'b0;
    end else begin
      ready_next = ready_q || (frame_complete && first_frame_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // frame alignment, position and the writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_q          <= 1'b0;
      first_frame_q      <= 1'b0;
      position_q         <= 8'd0;
      free_blocks_q      <= 9'd0;
      write_alpha_low_q  <= 8'd1;
      write_alpha_nine_q <= 4'd1;
      write_beta_low_q   <= 8'd0;
      write_beta_nine_q  <= 4'd0;
      write_base_low_q   <= 8'd0;
      write_block_q      <= 8'd0;
      write_started_q    <= 1'b0;
      read_alpha_low_q   <= FIRST_ALPHA_LOW;
      read_alpha_nine_q  <= FIRST_ALPHA_NINE;
      read_beta_low_q    <= FIRST_BETA_LOW;
      read_beta_nine_q   <= FIRST_BETA_NINE;
      read_base_low_q    <= FIRST_BETA_LOW;
    end else if (bist_busy) begin
      aligned_q     <= 1'b0;
      first_frame_q <= 1'b0;
      position_q    <= 8'd0;
      free_blocks_q <= 9'd0;
    end else if (pop_type && realign) begin
      aligned_q          <= 1'b1;
      first_frame_q      <= 1'b1;
      position_q         <= 8'd0;
      free_blocks_q      <= ALL_BLOCKS;
      write_alpha_low_q  <= 8'd1;
      write_alpha_nine_q <= 4'd1;
      write_beta_low_q   <= 8'd0;
      write_beta_nine_q  <= 4'd0;
      write_base_low_q   <= 8'd0;
      write_block_q      <= 8'd0;
      write_started_q    <= 1'b0;
      read_alpha_low_q   <= FIRST_ALPHA_LOW;
      read_alpha_nine_q  <= FIRST_ALPHA_NINE;
      read_beta_low_q    <= FIRST_BETA_LOW;
      read_beta_nine_q   <= FIRST_BETA_NINE;
      read_base_low_q    <= FIRST_BETA_LOW;
    end else begin
      free_blocks_q <= free_blocks_next;

      // Each written word steps the address by alpha, so the last word of a
      // block leaves it on the next block's base. A new frame restarts at beta.
      if (frame_complete) begin
        write_alpha_low_q  <= times_nine(write_alpha_low_q);
        write_alpha_nine_q <= times_seven_nine(write_alpha_nine_q);
        write_beta_low_q   <= write_beta_low_next;
        write_beta_nine_q  <= write_beta_nine_next;
        write_base_low_q   <= write_beta_low_next;
        write_block_q      <= 8'd0;
        write_started_q    <= 1'b0;
      end else if (coded_block_complete) begin
        write_base_low_q <= write_low_next;
        write_block_q    <= write_block_q + 8'd1;
        write_started_q  <= 1'b1;
      end

      if (frame_complete && first_frame_q) begin
        first_frame_q <= 1'b0;
      end

      // the reader moves on at every strobe once the frame is ready
      if (strobe_taken) begin
        position_q <= position_q + 8'd1;
        if (position_q == 8'hFF) begin
          read_alpha_low_q  <= times_nine(read_alpha_low_q);
          read_alpha_nine_q <= times_seven_nine(read_alpha_nine_q);
          read_beta_low_q   <= read_beta_low_next;
          read_beta_nine_q  <= read_beta_nine_next;
          read_base_low_q   <= read_beta_low_next;
        end else begin
          read_base_low_q <= read_base_low_q + times_nine(read_alpha_low_q);
        end
      end
    end
  end

  // Writer's running address, converted once into the register beside it.
  // A block start can only pop while no write is pending, and a step only
  // happens while one is, so the candidate is chosen from registers alone
  // and the loop ports and bist_busy reach only the enable.
  assign write_move = !bist_busy && ((pop_type && (realign || coded_accept)) || coded_write_grant);
  assign write_frame_end = write_word_q == CODED_LAST_WORD && write_block_q == 8'hFF;

  always_comb begin
    if (!write_pending_q && realign) begin
      write_low_new  = 8'd0;
      write_nine_new = 4'd0;
    end else if (!write_pending_q) begin
      write_low_new  = write_base_low_q;
      write_nine_new = write_beta_nine_q;
    end else if (write_frame_end) begin
      write_low_new  = write_beta_low_next;
      write_nine_new = write_beta_nine_next;
    end else begin
      write_low_new  = write_low_next;
      write_nine_new = write_nine_next;
    end
  end

  // The addresses are converted before the choice, and the first address of
  // the next frame is registered ahead. Its coefficients hold for a whole
  // frame of writes before it is needed.
  always_comb begin
    if (!write_pending_q && realign) begin
      write_address_new = 12'd0;
    end else if (!write_pending_q) begin
      write_address_new = to_address(write_base_low_q, write_beta_nine_q);
    end else if (write_frame_end) begin
      write_address_new = write_frame_address_q;
    end else begin
      write_address_new = to_address(write_low_next, write_nine_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_frame_address_q <= 12'd0;
    end else begin
      write_frame_address_q <= to_address(write_beta_low_next, write_beta_nine_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_low_q     <= 8'd0;
      write_nine_q    <= 4'd0;
      write_address_q <= 12'd0;
    end else if (write_move) begin
      write_low_q     <= write_low_new;
      write_nine_q    <= write_nine_new;
      write_address_q <= write_address_new;
    end
  end

  // The mapper's symbol is fixed at the strobe that starts its loop, with
  // its own copy of alpha because the reader may change frame at that strobe.
  // These registers, the output unit's request copy and the read pipeline run
  // on read_clk, which is stopped in standby.
  assign coded_load = strobe_taken && loop_start;
  assign coded_low_new = coded_load ? read_base_low_q : coded_low_next;
  assign coded_nine_new = coded_load ? read_beta_nine_q : coded_nine_next;

  // both addresses come from registers, and the strobe only picks one
  assign coded_base_address = to_address(read_base_low_q, read_beta_nine_q);
  assign coded_step_address = to_address(coded_low_next, coded_nine_next);

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      coded_low_q       <= 8'd0;
      coded_nine_q      <= 4'd0;
      coded_step_low_q  <= 8'd0;
      coded_step_nine_q <= 4'd0;
      coded_address_q   <= 12'd0;
      mapper_release_q  <= 1'b0;
      mapping_q         <= 1'b0;
    end else begin
      mapper_release_q <= coded_read && coded_word == CODED_LAST_WORD[3:0] && !bist_busy;
      if (coded_load) begin
        mapping_q <= 1'b1;
      end else if (mapper_release_q || strobe_taken || bist_busy) begin
        mapping_q <= 1'b0;
      end
      if (coded_load || coded_read) begin
        coded_low_q     <= coded_low_new;
        coded_nine_q    <= coded_nine_new;
        coded_address_q <= coded_load ? coded_base_address : coded_step_address;
      end
      if (coded_load) begin
        coded_step_low_q  <= read_alpha_low_q;
        coded_step_nine_q <= read_alpha_nine_q;
      end
    end
  end

  // parser and word assembly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_q         <= BLOCK_NONE;
      count_q         <= 11'd0;
      word_q          <= 64'h0;
      write_pending_q <= 1'b0;
      write_audio_q   <= 1'b0;
      write_word_q    <= 7'd0;
      audio_slot_q    <= 2'd0;
    end else if (bist_busy) begin
      block_q         <= BLOCK_NONE;
      write_pending_q <= 1'b0;
    end else begin
      if (write_grant) begin
        write_pending_q <= 1'b0;
      end

      if (pop_type) begin
        count_q <= 11'd0;
        if (realign || coded_accept) begin
          block_q <= BLOCK_CODED;
        end else if (entry_nibble == TYPE_AUDIO) begin
          block_q      <= BLOCK_AUDIO;
          audio_slot_q <= arriving_q;
        end else begin
          block_q <= BLOCK_NONE;
        end
      end

      if (pop_data) begin
        word_q  <= {word_q[59:0], entry_nibble};
        count_q <= count_q + 11'd1;
        if (block_done) begin
          block_q <= BLOCK_NONE;
        end
      end

      if (word_done) begin
        write_pending_q <= 1'b1;
        write_audio_q   <= block_q == BLOCK_AUDIO;
        write_word_q    <= count_q[10:4];
      end
    end
  end

  // audio ring, rotated at every strobe
  assign loop_slot = (arriving_q == 2'd0) ? 2'd2 : arriving_q - 2'd1;
  assign send_slot = (arriving_q == 2'd2) ? 2'd0 : arriving_q + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving_q          <= 2'd0;
      arriving_complete_q <= 1'b0;
    end else begin
      if (strobe) begin
        arriving_q <= send_slot;
      end
      if (strobe || bist_busy) begin
        arriving_complete_q <= 1'b0;
      end else if (audio_complete_arriving) begin
        arriving_complete_q <= 1'b1;
      end
    end
  end

  // status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      audio_late_q <= 1'b0;
      block_late_q <= 1'b0;
      frame_slip_q <= 1'b0;
    end else begin
      audio_late_q <= strobe && loop_start && !arriving_complete_q && !audio_complete_arriving;
      block_late_q <= strobe_taken && free_blocks_q != 9'd0;
      frame_slip_q <= pop_type && slip;
    end
  end

  // The output unit is across the die, so its read and word are registered
  // on arrival. Its read is held until the grant, which clears the copy here.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_read_q <= 1'b0;
      send_word_q <= 7'd0;
    end else begin
      send_read_q <= send_audio_read && !send_audio_grant;
      send_word_q <= send_audio_word;
    end
  end

  // Access arbitration: mapper, envelope, host write, output unit. The
  // mapper and the envelope never read in the same cycle.
  assign coded_request = coded_read && !bist_busy;
  assign loop_request = loop_audio_read && !coded_read && !bist_busy;
  assign send_request = send_read_q && !coded_read && !loop_audio_read && !write_pending_q && !bist_busy;
  assign any_request = coded_request || loop_request || write_grant || send_request;
  assign send_audio_grant = send_request;

  always_comb begin
    audio_slot = send_slot;
    audio_word = send_word_q;
    if (loop_request) begin
      audio_slot = loop_slot;
      audio_word = loop_audio_word;
    end else if (write_grant) begin
      audio_slot = audio_slot_q;
      audio_word = write_word_q;
    end
  end

  always_comb begin
    request_select = 5'b10000;
    request_row = slot_row(audio_slot) + {2'b00, audio_word};
    if (coded_request) begin
      request_select = macro_select(coded_address_q[11:9]);
      request_row = coded_address_q[8:0];
    end else if (write_grant && !write_audio_q) begin
      request_select = macro_select(write_address_q[11:9]);
      request_row = write_address_q[8:0];
    end
  end

  // request register, then macro and its read register, then the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_select_q   <= 5'd0;
      access_write_q    <= 1'b0;
      access_row_q      <= 9'd0;
      access_zero_low_q <= 1'b0;
      access_port_q     <= 3'd0;
    end else begin
      access_select_q   <= any_request ? request_select : 5'd0;
      access_write_q    <= write_grant;
      access_row_q      <= request_row;
      access_zero_low_q <= write_audio_q && write_word_q == AUDIO_LAST_WORD;
      access_port_q     <= {send_request, loop_request, coded_request};
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_2_q <= 5'd0;
      read_port_2_q   <= 3'd0;
      read_select_3_q <= 5'd0;
      read_port_3_q   <= 3'd0;
      valid_q         <= 3'd0;
    end else begin
      read_select_2_q <= access_write_q ? 5'd0 : access_select_q;
      read_port_2_q   <= access_port_q;
      read_select_3_q <= read_select_2_q;
      read_port_3_q   <= read_port_2_q;
      valid_q         <= read_port_3_q;
    end
  end

  always_comb begin
    read_merge = 64'h0;
    for (int i = 0; i < MACROS; i++) begin
      read_merge = read_merge | (macro_read_data[i] & {64{read_select_3_q[i]}});
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= 64'h0;
    end else if (|read_select_3_q) begin
      data_q <= read_merge;
    end
  end

  // the unused lower half of an audio block's last word is written as zero
  assign write_data = access_zero_low_q ? {word_q[31:0], 32'h0} : word_q;

  // Frame macros F0 to F4. F4 sits in the south band, so its collar takes
  // the reset of that region.
  sram_1p_512x64 #(
    .LOAD_ON_READ(1'b1)
  ) u_frame_0 (
    .clk          (clk),
    .bist_clk     (bist_clk),
    .bist_rst_n   (bist_rst_n),
    .enable       (access_select_q[0]),
    .write        (access_write_q),
    .address      (access_row_q),
    .write_data   (write_data),
    .read_data    (macro_read_data[0]),
    .bist_enable  (bist_enable),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_frame[0])
  );

  sram_1p_512x64 #(
    .LOAD_ON_READ(1'b1)
  ) u_frame_1 (
    .clk          (clk),
    .bist_clk     (bist_clk),
    .bist_rst_n   (bist_rst_n),
    .enable       (access_select_q[1]),
    .write        (access_write_q),
    .address      (access_row_q),
    .write_data   (write_data),
    .read_data    (macro_read_data[1]),
    .bist_enable  (bist_enable),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_frame[1])
  );

  sram_1p_512x64 #(
    .LOAD_ON_READ(1'b1)
  ) u_frame_2 (
    .clk          (clk),
    .bist_clk     (bist_clk),
    .bist_rst_n   (bist_rst_n),
    .enable       (access_select_q[2]),
    .write        (access_write_q),
    .address      (access_row_q),
    .write_data   (write_data),
    .read_data    (macro_read_data[2]),
    .bist_enable  (bist_enable),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_frame[2])
  );

  sram_1p_512x64 #(
    .LOAD_ON_READ(1'b1)
  ) u_frame_3 (
    .clk          (clk),
    .bist_clk     (bist_clk),
    .bist_rst_n   (bist_rst_n),
    .enable       (access_select_q[3]),
    .write        (access_write_q),
    .address      (access_row_q),
    .write_data   (write_data),
    .read_data    (macro_read_data[3]),
    .bist_enable  (bist_enable),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_frame[3])
  );

  sram_1p_512x64 #(
    .LOAD_ON_READ(1'b1)
  ) u_frame_4 (
    .clk          (clk),
    .bist_clk     (bist_clk),
    .bist_rst_n   (bist_rst_south_n),
    .enable       (access_select_q[4]),
    .write        (access_write_q),
    .address      (access_row_q),
    .write_data   (write_data),
    .read_data    (macro_read_data[4]),
    .bist_enable  (bist_enable),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_frame[4])
  );

  assign coded_valid = valid_q[0];
  assign loop_audio_valid = valid_q[1];
  assign send_audio_valid = valid_q[2];
  assign coded_data = data_q;
  assign loop_audio_data = data_q;
  assign send_audio_data = data_q;
  assign frame_aligned = aligned_q;
  assign frame_ready = ready_q;
  assign frame_ready_next = ready_next;
  assign frame_position = position_q;
  assign audio_late = audio_late_q;
  assign block_late = block_late_q;
  assign frame_slip = frame_slip_q;

endmodule
