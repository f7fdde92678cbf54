// Configuration and status registers in the core clock domain.
module beq_regs #(
  parameter NTAPS = 12
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         acc_valid,
  input         acc_we,
  input  [5:0]  acc_addr,
  input  [15:0] acc_wdata,
  output [15:0] acc_rdata,
  output [1:0]  cfg_mode,
  output [15:0] cfg_cma_len,
  output [15:0] cfg_cma_r,
  output [3:0]  cfg_step_cma,
  output [3:0]  cfg_step_dd,
  output [10:0] cfg_radius0,
  output [10:0] cfg_radius1,
  output [10:0] cfg_radius2,
  output [23:0] cfg_thresh0,
  output [23:0] cfg_thresh1,
  output [15:0] cfg_phase0,
  output [15:0] cfg_phase1,
  output [15:0] cfg_phase2,
  input         drop_inc,
  input  [5:0]  cur_beam,
  input         cur_beam_valid
);

  // ADDRESS MAP
  localparam [5:0] ADDR_MODE    = 6'h00;
  localparam [5:0] ADDR_CMA_LEN = 6'h01;
  localparam [5:0] ADDR_CMA_R   = 6'h02;
  localparam [5:0] ADDR_STEP    = 6'h03;
  localparam [5:0] ADDR_RADIUS0 = 6'h04;
  localparam [5:0] ADDR_RADIUS1 = 6'h05;
  localparam [5:0] ADDR_RADIUS2 = 6'h06;
  localparam [5:0] ADDR_PHASE0  = 6'h08;
  localparam [5:0] ADDR_PHASE1  = 6'h09;
  localparam [5:0] ADDR_PHASE2  = 6'h0A;
  localparam [5:0] ADDR_DROPPED = 6'h10;
  localparam [5:0] ADDR_STATUS  = 6'h11;
  localparam [5:0] ADDR_TAPS    = 6'h12;

  localparam [4:0] TAP_COUNT = NTAPS;

  // WRITE CLOCK
  // The gate also opens while the reset is asserted. In simulation a reset that starts low
  // gives no falling edge, and these flops then take their reset values on the clock.
  wire write = acc_valid & acc_we;
  wire write_clk;

  beq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write | ~rst_n),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  // CONFIGURATION REGISTERS
  reg [1:0]  mode_q;
  reg [15:0] cma_len_q;
  reg [15:0] cma_r_q;
  reg [2:0]  step_dd_q;  // exponent less 8
  reg [2:0]  step_cma_q; // exponent less 8
  reg [10:0] radius0_q;
  reg [10:0] radius1_q;
  reg [10:0] radius2_q;
  reg [15:0] phase0_q;
  reg [15:0] phase1_q;
  reg [15:0] phase2_q;

  // Out of reset the write clock runs only in a write cycle, so the address alone selects the register.
  always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q     <= 2'd0;
      cma_len_q  <= 16'h0400;
      cma_r_q    <= 16'h0400;
      step_dd_q  <= 3'd2;
      step_cma_q <= 3'd4;
      radius0_q  <= 11'h100;
      radius1_q  <= 11'h000;
      radius2_q  <= 11'h000;
      phase0_q   <= 16'h2000;
      phase1_q   <= 16'h0000;
      phase2_q   <= 16'h0000;
    end else begin
      case (acc_addr)
        ADDR_MODE: begin
          mode_q <= acc_wdata[1:0];
        end
        ADDR_CMA_LEN: begin
          cma_len_q <= acc_wdata;
        end
        ADDR_CMA_R: begin
          cma_r_q <= acc_wdata;
        end
        ADDR_STEP: begin
          step_dd_q  <= acc_wdata[6:4];
          step_cma_q <= acc_wdata[2:0];
        end
        ADDR_RADIUS0: begin
          radius0_q <= acc_wdata[10:0];
        end
        ADDR_RADIUS1: begin
          radius1_q <= acc_wdata[10:0];
        end
        ADDR_RADIUS2: begin
          radius2_q <= acc_wdata[10:0];
        end
        ADDR_PHASE0: begin
          phase0_q <= acc_wdata;
        end
        ADDR_PHASE1: begin
          phase1_q <= acc_wdata;
        end
        ADDR_PHASE2: begin
          phase2_q <= acc_wdata;
        end
      endcase
    end
  end

  // RING THRESHOLDS
  // One squarer serves both thresholds, t0 in the first cycle after the sums and t1 in
  // the next. Radius writes are many cycles apart, so the sequence always completes.
  // The error unit sees the radii and both thresholds change on one edge, when t1 is
  // ready, so that no symbol chooses its ring with old thresholds and scales its
  // decision by a new radius. Reads return the written radii at once.
  reg        radius_written_q;
  reg        square_first_q;
  reg        square_second_q;
  reg [11:0] sum01_q;
  reg [11:0] sum12_q;
  reg [23:0] next_thresh0_q;
  reg [23:0] thresh0_q;
  reg [23:0] thresh1_q;
  reg [10:0] ring_radius0_q;
  reg [10:0] ring_radius1_q;
  reg [10:0] ring_radius2_q;

  wire radius_write = write & (acc_addr == ADDR_RADIUS0 | acc_addr == ADDR_RADIUS1 | acc_addr == ADDR_RADIUS2);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radius_written_q <= 1'b0;
      square_first_q   <= 1'b0;
      square_second_q  <= 1'b0;
    end else begin
      radius_written_q <= radius_write;
      square_first_q   <= radius_written_q;
      square_second_q  <= square_first_q;
    end
  end

  // Reset values match the reset radii (0x100, 0, 0).
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum01_q <= 12'h100;
      sum12_q <= 12'h000;
    end else if (radius_written_q) begin
      sum01_q <= {1'b0, radius0_q} + {1'b0, radius1_q};
      sum12_q <= {1'b0, radius1_q} + {1'b0, radius2_q};
    end
  end

  wire [11:0] square_in = square_first_q ? sum01_q : sum12_q;
  wire [23:0] square    = square_in * square_in;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_thresh0_q <= 24'h010000;
    end else if (square_first_q) begin
      next_thresh0_q <= square;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh0_q      <= 24'h010000;
      thresh1_q      <= 24'h000000;
      ring_radius0_q <= 11'h100;
      ring_radius1_q <= 11'h000;
      ring_radius2_q <= 11'h000;
    end else if (square_second_q) begin
      thresh0_q      <= next_thresh0_q;
      thresh1_q      <= square;
      ring_radius0_q <= radius0_q;
      ring_radius1_q <= radius1_q;
      ring_radius2_q <= radius2_q;
    end
  end

  // DROPPED COUNTER
  reg [15:0] dropped_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= 16'd0;
    end else if (write && acc_addr == ADDR_DROPPED) begin
      dropped_q <= {15'd0, drop_inc};
    end else if (drop_inc && dropped_q != 16'hFFFF) begin
      dropped_q <= dropped_q + 16'd1;
    end
  end

  // READ DATA
  reg [15:0] read_value;
  reg [15:0] rdata_q;

  always @(*) begin
    read_value = 16'd0;
    case (acc_addr)
      ADDR_MODE: begin
        read_value[1:0] = mode_q;
      end
      ADDR_CMA_LEN: begin
        read_value = cma_len_q;
      end
      ADDR_CMA_R: begin
        read_value = cma_r_q;
      end
      ADDR_STEP: begin
        read_value[6:4] = step_dd_q;
        read_value[2:0] = step_cma_q;
      end
      ADDR_RADIUS0: begin
        read_value[10:0] = radius0_q;
      end
      ADDR_RADIUS1: begin
        read_value[10:0] = radius1_q;
      end
      ADDR_RADIUS2: begin
        read_value[10:0] = radius2_q;
      end
      ADDR_PHASE0: begin
        read_value = phase0_q;
      end
      ADDR_PHASE1: begin
        read_value = phase1_q;
      end
      ADDR_PHASE2: begin
        read_value = phase2_q;
      end
      ADDR_DROPPED: begin
        read_value = dropped_q;
      end
      ADDR_STATUS: begin
        read_value[8]   = cur_beam_valid;
        read_value[5:0] = cur_beam;
      end
      ADDR_TAPS: begin
        read_value[4:0] = TAP_COUNT;
      end
    endcase
  end

  always @(posedge clk) begin
    if (acc_valid) begin
      rdata_q <= read_value;
    end
  end

  // OUTPUTS
  assign acc_rdata    = rdata_q;
  assign cfg_mode     = mode_q;
  assign cfg_cma_len  = cma_len_q;
  assign cfg_cma_r    = cma_r_q;
  assign cfg_step_cma = {1'b1, step_cma_q};
  assign cfg_step_dd  = {1'b1, step_dd_q};
  assign cfg_radius0  = ring_radius0_q;
  assign cfg_radius1  = ring_radius1_q;
  assign cfg_radius2  = ring_radius2_q;
  assign cfg_thresh0  = thresh0_q;
  assign cfg_thresh1  = thresh1_q;
  assign cfg_phase0   = phase0_q;
  assign cfg_phase1   = phase1_q;
  assign cfg_phase2   = phase2_q;

endmodule
