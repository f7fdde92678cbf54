// Soft-symbol history buffer, a 512-entry FIFO in two single-port SRAM banks.
module beq_hist (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input         push,
  input  [30:0] push_data,
  output [9:0]  room,
  output        sym_valid,
  input         sym_ready,
  output [11:0] sym_i,
  output [11:0] sym_q,
  output        sym_dwell,
  output [5:0]  sym_beam
);

  // POINTERS
  reg [9:0] wr_ptr_q;    // next entry to write
  reg [9:0] fetch_ptr_q; // next entry to read from the banks
  reg [1:0] take_ptr_q;  // next entry to leave the slots

  wire [9:0] unfetched = wr_ptr_q - fetch_ptr_q;
  wire [1:0] held      = fetch_ptr_q[1:0] - take_ptr_q;

  // READ ISSUE
  // Reads go out in entry order, up to one per bank and cycle. A write takes its bank
  // first, and the read waits a cycle.
  wire write_even = push & ~wr_ptr_q[0];
  wire write_odd  = push & wr_ptr_q[0];
  wire first_busy = fetch_ptr_q[0] ? write_odd : write_even;

  wire read_first  = (unfetched != 10'd0) & (held != 2'd2) & ~first_busy;
  wire read_second = read_first & (unfetched > 10'd1) & (held == 2'd0) & ~push;

  wire read_even = fetch_ptr_q[0] ? read_second : read_first;
  wire read_odd  = fetch_ptr_q[0] ? read_first : read_second;

  wire [7:0] read_addr_even = fetch_ptr_q[8:1] + {7'd0, fetch_ptr_q[0]};
  wire [7:0] read_addr_odd  = fetch_ptr_q[8:1];

  // BANK CONTROL
  reg        men_even_q;
  reg        wen_even_q;
  reg        ren_even_q;
  reg        men_odd_q;
  reg        wen_odd_q;
  reg        ren_odd_q;
  reg [7:0]  addr_even_q;
  reg [7:0]  addr_odd_q;
  reg [30:0] din_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_even_q <= 1'b0;
      wen_even_q <= 1'b0;
      ren_even_q <= 1'b0;
      men_odd_q  <= 1'b0;
      wen_odd_q  <= 1'b0;
      ren_odd_q  <= 1'b0;
    end else begin
      men_even_q <= write_even | read_even;
      wen_even_q <= write_even;
      ren_even_q <= read_even;
      men_odd_q  <= write_odd | read_odd;
      wen_odd_q  <= write_odd;
      ren_odd_q  <= read_odd;
    end
  end

  always @(posedge clk) begin
    if (write_even) begin
      addr_even_q <= wr_ptr_q[8:1];
    end else if (read_even) begin
      addr_even_q <= read_addr_even;
    end
  end

  always @(posedge clk) begin
    if (write_odd) begin
      addr_odd_q <= wr_ptr_q[8:1];
    end else if (read_odd) begin
      addr_odd_q <= read_addr_odd;
    end
  end

  always @(posedge clk) begin
    if (push) begin
      din_q <= push_data;
    end
  end

  // BANKS
  wire [31:0] dout_even;
  wire [31:0] dout_odd;

  beq_sram_256x32 u_even (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (men_even_q),
    .wen       (wen_even_q),
    .ren       (ren_even_q),
    .addr      (addr_even_q),
    .din       ({1'b0, din_q}),
    .dout      (dout_even)
  );

  beq_sram_256x32 u_odd (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (men_odd_q),
    .wen       (wen_odd_q),
    .ren       (ren_odd_q),
    .addr      (addr_odd_q),
    .din       ({1'b0, din_q}),
    .dout      (dout_odd)
  );

  // SLOTS
  // Slot 0 captures the even bank and slot 1 the odd bank, each on its own gated clock,
  // so no logic stands between DOUT and the flops.
  reg [1:0]  slot_load_q;  // DOUT valid this cycle
  reg [1:0]  slot_valid_q;
  reg [30:0] even_data_q;
  reg [30:0] odd_data_q;
  wire       even_clk;
  wire       odd_clk;

  beq_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (slot_load_q[0]),
    .test_enable (scan_en),
    .gclk        (even_clk)
  );

  beq_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (slot_load_q[1]),
    .test_enable (scan_en),
    .gclk        (odd_clk)
  );

  always @(posedge even_clk) begin
    even_data_q <= dout_even[30:0];
  end

  always @(posedge odd_clk) begin
    odd_data_q <= dout_odd[30:0];
  end

  // TAKE FROM THE SLOTS
  // The slots see only the skid entry's registered state, never sym_ready.
  reg skid_valid_q;

  wire        take_slot = take_ptr_q[0];
  wire        take      = slot_valid_q[take_slot] & ~skid_valid_q;
  wire [1:0]  slot_take = {take & take_slot, take & ~take_slot};
  wire [30:0] take_data = take_slot ? odd_data_q : even_data_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_load_q  <= 2'd0;
      slot_valid_q <= 2'd0;
    end else begin
      slot_load_q  <= {ren_odd_q, ren_even_q};
      slot_valid_q <= (slot_valid_q & ~slot_take) | slot_load_q;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q    <= 10'd0;
      fetch_ptr_q <= 10'd0;
      take_ptr_q  <= 2'd0;
    end else begin
      wr_ptr_q    <= wr_ptr_q + {9'd0, push};
      fetch_ptr_q <= fetch_ptr_q + {9'd0, read_first} + {9'd0, read_second};
      take_ptr_q  <= take_ptr_q + {1'b0, take};
    end
  end

  // ROOM
  // Reads in flight are left out, so room can only be low by a cycle or two.
  reg [9:0] room_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_q <= 10'd0;
    end else begin
      room_q <= 10'd512 - unfetched - {9'd0, push};
    end
  end

  // OUTPUT SKID BUFFER
  // sym_ready drives the output load enable directly. A symbol taken while the output
  // waits is parked in the skid entry.
  reg        out_valid_q;
  reg [30:0] out_data_q;
  reg [30:0] skid_data_q;

  wire out_load = sym_ready | ~out_valid_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q  <= skid_valid_q | take;
      skid_valid_q <= 1'b0;
    end else if (take) begin
      skid_valid_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (out_load && skid_valid_q) begin
      out_data_q <= skid_data_q;
    end else if (out_load && take) begin
      out_data_q <= take_data;
    end
  end

  always @(posedge clk) begin
    if (!out_load && take) begin
      skid_data_q <= take_data;
    end
  end

  // OUTPUTS
  assign room      = room_q;
  assign sym_valid = out_valid_q;
  assign sym_i     = out_data_q[11:0];
  assign sym_q     = out_data_q[23:12];
  assign sym_beam  = out_data_q[29:24];
  assign sym_dwell = out_data_q[30];

endmodule
