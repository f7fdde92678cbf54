// Sequencer that pairs samples into symbol slots and runs the dwell boundary.
module beq_seq (
  input             clk,
  input             rst_n,
  input      [1:0]  head_valid,
  input             head0_start,
  input      [5:0]  head0_beam,
  input             head1_start,
  output reg        pop_one,
  output reg        pop_two,
  output            drop_inc,
  input      [9:0]  hist_room,
  input             hist_push,
  input      [15:0] cfg_cma_len,
  output reg [5:0]  cur_beam,
  output reg        cur_beam_valid,
  output            dline_shift,
  output reg        dline_clear,
  output            upd_start,
  output            upd_enable,
  output            fir_start,
  output            fir_mode,
  output            fir_first,
  output     [5:0]  fir_beam,
  output reg        bnd_start,
  output reg        bnd_save,
  output reg [5:0]  bnd_old_beam,
  output reg [5:0]  bnd_new_beam,
  input             bnd_done,
  output reg [15:0] count,
  input             count_load,
  input      [15:0] count_restore
);

  // DECISION
  // A decision is taken on the head of the sample buffer, which stays put
  // until the pop two cycles later.
  reg        busy;
  reg  [1:0] wait_count;
  reg        marker_taken;
  reg  [2:0] dwell_index;   // symbols started in this dwell, saturating at 4
  reg  [1:0] in_flight;

  wire free = (~busy | bnd_done) & (wait_count == 2'd0);
  wire marker = head0_start & ~marker_taken;
  wire room = hist_room > {8'd0, in_flight};

  wire decide_boundary = free & head_valid[0] & marker;
  wire decide_drop = free & head_valid[0] & ~marker & (~cur_beam_valid | (head_valid[1] & head1_start));
  wire decide_slot = free & head_valid[1] & ~marker & ~head1_start & cur_beam_valid & room;

  assign upd_start = decide_slot;
  assign upd_enable = dwell_index[2];

  // SLOT AND DROP PIPELINE
  reg        slot_q;
  reg        first_q;
  reg        first_pop;
  reg        drop_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
      first_q <= 1'b0;
      first_pop <= 1'b0;
      drop_q <= 1'b0;
      pop_two <= 1'b0;
      pop_one <= 1'b0;
      wait_count <= 2'd0;
      in_flight <= 2'd0;
    end else begin
      slot_q <= decide_slot;
      first_q <= (dwell_index == 3'd0);
      first_pop <= first_q;
      pop_two <= slot_q;
      drop_q <= decide_drop;
      pop_one <= drop_q;
      if (decide_slot)
        wait_count <= 2'd3;
      else if (decide_drop)
        wait_count <= 2'd2;
      else if (wait_count != 2'd0)
        wait_count <= wait_count - 2'd1;
      in_flight <= in_flight + {1'b0, decide_slot} - {1'b0, hist_push};
    end
  end

  assign drop_inc = pop_one;
  assign dline_shift = pop_two;
  assign fir_start = pop_two;
  assign fir_first = first_pop;
  assign fir_beam = cur_beam;

  // ADAPTATION COUNT
  // The mode of a symbol follows from the count before it is counted.
  assign fir_mode = (count >= cfg_cma_len);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= 16'd0;
    else if (count_load)
      count <= count_restore;
    else if (pop_two & (count != 16'hffff))
      count <= count + 16'd1;
  end

  // DWELL STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      marker_taken <= 1'b0;
      dwell_index <= 3'd0;
      cur_beam <= 6'd0;
      cur_beam_valid <= 1'b0;
      bnd_start <= 1'b0;
      bnd_save <= 1'b0;
      bnd_old_beam <= 6'd0;
      bnd_new_beam <= 6'd0;
      dline_clear <= 1'b0;
    end else begin
      bnd_start <= decide_boundary;
      dline_clear <= bnd_start;
      if (decide_boundary)
        busy <= 1'b1;
      else if (bnd_done)
        busy <= 1'b0;
      if (decide_boundary)
        marker_taken <= 1'b1;
      else if (pop_one | pop_two)
        marker_taken <= 1'b0;
      if (decide_boundary)
        dwell_index <= 3'd0;
      else if (decide_slot & ~dwell_index[2])
        dwell_index <= dwell_index + 3'd1;
      if (decide_boundary) begin
        cur_beam <= head0_beam;
        cur_beam_valid <= 1'b1;
        bnd_save <= cur_beam_valid;
        bnd_old_beam <= cur_beam;
        bnd_new_beam <= head0_beam;
      end
    end
  end

endmodule
