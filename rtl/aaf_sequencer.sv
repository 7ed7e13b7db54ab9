// ----------------------------------------------------------------------------
// aaf_sequencer.sv  Frame and line sequencing, column issue
// ----------------------------------------------------------------------------

module aaf_sequencer (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        beat_video,
  input  logic        beat_config,
  input  logic        beat_user,
  input  logic        beat_last,
  input  logic [2:0]  beat_number,
  output logic        video_take,
  output logic        input_hold,

  input  logic [11:0] config_width,
  input  logic [11:0] config_height,
  output logic        seq_idle,

  output logic        frame_start,
  output logic [2:0]  frame_number,
  output logic [11:0] frame_width,
  output logic [11:0] frame_height,
  output logic        frame_rows_valid,
  output logic [11:0] frame_rows,
  output logic        frame_done,
  input  logic        gen_busy,

  input  logic        out_room,
  input  logic        vset_valid,
  input  logic [69:0] vset_coef,
  input  logic [16:0] vset_recip,
  input  logic [2:0]  vset_shift,
  output logic        vset_pop,

  input  logic        store_ready,
  output logic        step,
  output logic        pad,
  output logic        drain,
  output logic [2:0]  row_slot,
  output logic        row_early,
  output logic [2:0]  row_beyond,
  output logic [2:0]  last_slot,
  output logic        line_end,
  output logic        line_end1,
  output logic        line_end2,

  output logic        col_valid,
  output logic        col_first,
  output logic        col_last,
  output logic        col_frame_first,
  output logic        col_frame_last,
  output logic [69:0] col_vset_coef,
  output logic [16:0] col_vset_recip,
  output logic [2:0]  col_vset_shift
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    ENDING,
    DRAIN
  } state_t;

  state_t      state;
  logic [11:0] row;
  logic [11:0] row_plus1;
  logic [11:0] remain;
  logic [11:0] reload;
  logic [10:0] width_pairs;
  logic        line_start;
  logic        padding;
  logic        skipping;
  logic        ending;
  logic        last_line;
  logic        settle;
  logic [11:0] rows_held;

  // The width is even, so only its upper bits are held
  assign frame_width = {width_pairs, 1'b0};
  assign reload      = frame_width - 12'd1;

  assign drain      = state == DRAIN;
  assign row_slot   = row[2:0];
  assign row_early  = row[11:3] == '0;
  assign pad        = padding;
  assign input_hold = padding | (state == ENDING) | drain;

  logic row_output;
  logic frame_first_row;
  logic next_output;
  logic remain_is3;

  assign frame_first_row = row == 12'd4;

  // Row arithmetic is kept out of the issue path: these follow the row one
  // clock behind, and a row lasts at least 16 clocks.
  always_ff @(posedge clk) begin
    row_plus1   <= row + 12'd1;
    next_output <= row_plus1[11:2] != '0;
    last_line   <= row == frame_height - 12'd1;
  end

  assign remain_is3 = remain == 12'd3;

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------

  logic early_end;
  logic opening;
  logic frame_open;

  assign early_end = (state == ACTIVE) & ~padding & (beat_config | (beat_video & beat_user));
  assign opening   = (state == IDLE) & beat_video & beat_user & ~gen_busy;

  // --------------------------------------------------------------------------
  // Column issue
  // --------------------------------------------------------------------------

  logic source;
  logic room;
  logic drop;

  always_comb begin
    case (state)
      IDLE:    source = opening;
      ACTIVE:  source = padding | (beat_video & ~skipping & ~early_end);
      DRAIN:   source = 1'b1;
      default: source = 1'b0;
    endcase
  end

  // The start-of-frame beat is issued as pixel (0, 0) in the clock that opens
  // the frame, to avoid a bubble at the frame start.
  assign room       = ~row_output | (out_room & vset_valid);
  assign step       = source & room & store_ready;
  assign vset_pop   = step & row_output;
  assign frame_open = opening & step;

  assign drop = beat_video & ~beat_user &
                ((state == IDLE) | ((state == ACTIVE) & skipping & ~padding));

  assign video_take = (step & ~padding & ~drain) | drop;

  // --------------------------------------------------------------------------
  // Frame and line control
  // --------------------------------------------------------------------------

  logic line_done;
  logic last_drain_line;
  logic end_now;

  assign line_done       = step & line_end;
  assign last_drain_line = row_beyond == 3'd4;

  // Early end with the line untouched, or the last line of the frame done
  assign end_now = (early_end & line_start) |
                   ((state == ACTIVE) & line_done & (ending | last_line));

  // The frame end takes two clocks: the first fixes Hf, the second loads the
  // drain rows, so that the line store select has settled before the first
  // drained column. Rows held for the drain start at max(Hf, 4).
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state      <= IDLE;
      row        <= '0;
      remain     <= 12'd15;
      line_start <= 1'b1;
      padding    <= 1'b0;
      skipping   <= 1'b0;
      ending     <= 1'b0;
      settle     <= 1'b0;
      rows_held  <= '0;
      row_beyond <= '0;
      last_slot  <= '0;
      row_output <= 1'b0;
      line_end   <= 1'b0;
      line_end1  <= 1'b0;
      line_end2  <= 1'b0;
    end else begin
      // End-of-line flags shift with the column count; every reload is at
      // least 14 clocks from a line end, so a reload clears them.
      if (step & ~line_end) begin
        line_end  <= line_end1;
        line_end1 <= line_end2;
        line_end2 <= remain_is3;
      end else if (step | end_now) begin
        line_end  <= 1'b0;
        line_end1 <= 1'b0;
        line_end2 <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (frame_open) begin
            state      <= ACTIVE;
            row        <= '0;
            row_output <= 1'b0;
            remain     <= config_width - 12'd2;
            line_start <= 1'b0;
            padding    <= beat_last;
            skipping   <= 1'b0;
            ending     <= 1'b0;
            row_beyond <= '0;
          end
        end

        ACTIVE: begin
          if (end_now) begin
            state      <= ENDING;
            settle     <= 1'b0;
            rows_held  <= line_done ? row_plus1 : row;
            padding    <= 1'b0;
            skipping   <= 1'b0;
            ending     <= 1'b0;
            remain     <= reload;
            line_start <= 1'b1;
          end else begin
            if (early_end) begin
              padding <= 1'b1;
              ending  <= 1'b1;
            end
            if (step) begin
              line_start <= line_end;
              if (line_end) begin
                row        <= row_plus1;
                row_output <= next_output;
                remain     <= reload;
                padding    <= 1'b0;
                skipping   <= ~padding & ~beat_last;
              end else begin
                remain <= remain - 12'd1;
                if (~padding & beat_last) begin
                  padding <= 1'b1;
                end
              end
            end else if (drop & beat_last) begin
              skipping <= 1'b0;
            end
          end
        end

        ENDING: begin
          settle <= 1'b1;
          if (settle) begin
            state <= DRAIN;
          end else begin
            last_slot  <= rows_held[2:0] - 3'd1;
            row_output <= 1'b1;
            if (rows_held[11:2] == '0) begin
              row        <= 12'd4;
              row_beyond <= 3'd5 - rows_held[2:0];
            end else begin
              row        <= rows_held;
              row_beyond <= 3'd1;
            end
          end
        end

        DRAIN: begin
          if (step) begin
            line_start <= line_end;
            if (line_end) begin
              remain <= reload;
              if (last_drain_line) begin
                state      <= IDLE;
                row        <= '0;
                row_output <= 1'b0;
                row_beyond <= '0;
              end else begin
                row        <= row_plus1;
                row_beyond <= row_beyond + 3'd1;
              end
            end else begin
              remain <= remain - 12'd1;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign frame_rows = rows_held;

  // --------------------------------------------------------------------------
  // Generator control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      frame_start      <= 1'b0;
      frame_rows_valid <= 1'b0;
      frame_done       <= 1'b0;
      frame_number     <= '0;
      width_pairs      <= 11'd8;
      frame_height     <= 12'd16;
    end else begin
      frame_start      <= frame_open;
      frame_rows_valid <= (state == ENDING) & ~settle;
      frame_done       <= drain & line_done & last_drain_line;
      if (frame_open) begin
        frame_number <= beat_number;
        width_pairs  <= config_width[11:1];
        frame_height <= config_height;
      end
    end
  end

  assign seq_idle = (state == IDLE) & ~col_valid & ~frame_done;

  // --------------------------------------------------------------------------
  // Column tags and vertical set
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      col_valid       <= 1'b0;
      col_first       <= 1'b0;
      col_last        <= 1'b0;
      col_frame_first <= 1'b0;
      col_frame_last  <= 1'b0;
    end else begin
      col_valid       <= vset_pop;
      col_first       <= line_start;
      col_last        <= line_end;
      col_frame_first <= line_start & frame_first_row;
      col_frame_last  <= line_end & drain & last_drain_line;
    end
  end

  logic vset_clk;

  aaf_clock_gate u_vset_gate (
    .clk         (clk),
    .enable      (vset_pop),
    .test_enable (scan_en),
    .gated_clk   (vset_clk)
  );

  always_ff @(posedge vset_clk) begin
    col_vset_coef  <= vset_coef;
    col_vset_recip <= vset_recip;
    col_vset_shift <= vset_shift;
  end

endmodule
