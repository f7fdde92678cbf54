// Sample buffer, a 512-entry FIFO in two single-port SRAM banks.
module beq_smp (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input         smp_valid,
  output        smp_ready,
  input  [9:0]  smp_i,
  input  [9:0]  smp_q,
  input         dwl_start,
  input  [5:0]  dwl_beam,
  output [1:0]  head_valid,
  output [26:0] head0,
  output [26:0] head1,
  input         pop_one,
  input         pop_two
);

  // PORT REGISTERS
  reg        ready_q;
  reg        in_valid_q;
  reg [26:0] in_data_q;

  wire accept = smp_valid & ready_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      in_data_q <= {dwl_start, dwl_beam, smp_q, smp_i};
    end
  end

  // POINTERS
  reg [9:0] wr_ptr_q;    // next entry to write
  reg [9:0] fetch_ptr_q; // next entry to read from the banks
  reg [9:0] rd_ptr_q;    // entry shown on head0

  wire [9:0] unfetched = wr_ptr_q - fetch_ptr_q;
  wire [2:0] queued    = fetch_ptr_q[2:0] - rd_ptr_q[2:0];
  wire [9:0] occupied  = wr_ptr_q - rd_ptr_q + {9'd0, in_valid_q};

  // READ ISSUE
  // Reads go out in entry order, up to one per bank and cycle. A write takes its bank
  // first, and the read waits a cycle.
  wire write_even = in_valid_q & ~wr_ptr_q[0];
  wire write_odd  = in_valid_q & wr_ptr_q[0];
  wire first_busy  = fetch_ptr_q[0] ? write_odd : write_even;
  wire second_busy = fetch_ptr_q[0] ? write_even : write_odd;

  wire read_first  = (unfetched != 10'd0) & (queued < 3'd4) & ~first_busy;
  wire read_second = read_first & (unfetched > 10'd1) & (queued < 3'd3) & ~second_busy;

  wire read_even = fetch_ptr_q[0] ? read_second : read_first;
  wire read_odd  = fetch_ptr_q[0] ? read_first : read_second;

  wire [7:0] read_addr_even = fetch_ptr_q[8:1] + {7'd0, fetch_ptr_q[0]};
  wire [7:0] read_addr_odd  = fetch_ptr_q[8:1];

  wire [1:0] pop_count = {pop_two, pop_one};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q    <= 10'd0;
      fetch_ptr_q <= 10'd0;
      rd_ptr_q    <= 10'd0;
    end else begin
      wr_ptr_q    <= wr_ptr_q + {9'd0, in_valid_q};
      fetch_ptr_q <= fetch_ptr_q + {9'd0, read_first} + {9'd0, read_second};
      rd_ptr_q    <= rd_ptr_q + {8'd0, pop_count};
    end
  end

  // Ready leaves room for the beat in the port register and for one accepted in this cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= occupied < 10'd511;
    end
  end

  // BANK CONTROL
  reg       men_even_q;
  reg       wen_even_q;
  reg       ren_even_q;
  reg       men_odd_q;
  reg       wen_odd_q;
  reg       ren_odd_q;
  reg [7:0] addr_even_q;
  reg [7:0] addr_odd_q;
  reg [26:0] din_q;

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
    if (in_valid_q) begin
      din_q <= in_data_q;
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
    .din       ({5'd0, din_q}),
    .dout      (dout_even)
  );

  beq_sram_256x32 u_odd (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (men_odd_q),
    .wen       (wen_odd_q),
    .ren       (ren_odd_q),
    .addr      (addr_odd_q),
    .din       ({5'd0, din_q}),
    .dout      (dout_odd)
  );

  // HEAD SLOTS
  // Entry e lands in slot e mod 4, and slots 0 and 2 sit beside the even bank. Each slot
  // captures DOUT on its own gated clock, so no logic stands between DOUT and the flops.
  reg [3:0] slot_read_q;  // read issued, bank samples it next edge
  reg [3:0] slot_load_q;  // DOUT valid this cycle
  reg [3:0] slot_valid_q;

  wire [1:0] first_slot  = fetch_ptr_q[1:0];
  wire [1:0] second_slot = fetch_ptr_q[1:0] + 2'd1;
  wire [1:0] head0_slot  = rd_ptr_q[1:0];
  wire [1:0] head1_slot  = rd_ptr_q[1:0] + 2'd1;

  wire [3:0] slot_issue = ({3'd0, read_first} << first_slot) | ({3'd0, read_second} << second_slot);
  wire [3:0] slot_pop   = ({3'd0, pop_one | pop_two} << head0_slot) | ({3'd0, pop_two} << head1_slot);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_read_q  <= 4'd0;
      slot_load_q  <= 4'd0;
      slot_valid_q <= 4'd0;
    end else begin
      slot_read_q  <= slot_issue;
      slot_load_q  <= slot_read_q;
      slot_valid_q <= (slot_valid_q & ~slot_pop) | slot_load_q;
    end
  end

  wire [26:0] bank_dout [0:1];
  wire [26:0] slot_data [0:3];

  assign bank_dout[0] = dout_even[26:0];
  assign bank_dout[1] = dout_odd[26:0];

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      wire       slot_clk;
      reg [26:0] data_q;

      beq_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_load_q[slot]),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always @(posedge slot_clk) begin
        data_q <= bank_dout[slot % 2];
      end

      assign slot_data[slot] = data_q;
    end
  endgenerate

  // OUTPUTS
  assign smp_ready     = ready_q;
  assign head_valid[0] = slot_valid_q[head0_slot];
  assign head_valid[1] = slot_valid_q[head1_slot];
  assign head0         = slot_data[head0_slot];
  assign head1         = slot_data[head1_slot];

endmodule
