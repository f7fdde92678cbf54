// Register port bridge from the configuration clock to the core clock.
module beq_bridge (
  input         cfg_clk,
  input         cfg_rst_n,
  input         reg_req,
  input         reg_we,
  input  [5:0]  reg_addr,
  input  [15:0] reg_wdata,
  output        reg_ack,
  output [15:0] reg_rdata,
  input         clk,
  input         rst_n,
  input         core_rst_n_raw,
  output        acc_valid,
  output        acc_we,
  output [5:0]  acc_addr,
  output [15:0] acc_wdata,
  input  [15:0] acc_rdata
);

  // CONFIGURATION SIDE
  reg        req_level_q;
  reg        ack_q;
  reg        held_we_q;
  reg [5:0]  held_addr_q;
  reg [15:0] held_wdata_q;
  reg [15:0] rdata_q;
  wire       ack_synced;
  wire       core_running;

  wire request_start = reg_req & ~ack_q & ~req_level_q & ~ack_synced;
  wire ack_rise = req_level_q & ack_synced & core_running;

  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_level_q <= 1'b0;
    end else if (request_start) begin
      req_level_q <= 1'b1;
    end else if (ack_rise) begin
      req_level_q <= 1'b0;
    end
  end

  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ack_q <= 1'b0;
    end else if (ack_rise) begin
      ack_q <= 1'b1;
    end else if (!reg_req) begin
      ack_q <= 1'b0;
    end
  end

  // The held access has no reset. A configuration reset then cannot change fields that the
  // core may be copying, so a write lands whole or not at all.
  always @(posedge cfg_clk) begin
    if (request_start) begin
      held_we_q    <= reg_we;
      held_addr_q  <= reg_addr;
      held_wdata_q <= reg_wdata;
    end
  end

  // ACKNOWLEDGE AND CORE RESET SYNCHRONIZERS
  reg ack_level_q;

  beq_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (ack_level_q),
    .q     (ack_synced)
  );

  // No acknowledge rises while the core is held in reset. The raw core reset only
  // passes through this synchronizer, so both edges of the block are timed on cfg_clk.
  beq_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_core_rst_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_rst_n_raw),
    .q     (core_running)
  );

  // READ DATA CAPTURE
  reg [15:0] core_rdata_q;

  always @(posedge cfg_clk) begin
    if (ack_rise) begin
      rdata_q <= core_rdata_q;
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;

  // CORE SIDE
  wire req_synced;

  beq_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level_q),
    .q     (req_synced)
  );

  reg        req_seen_q;
  reg        acc_valid_q;
  reg        rdata_pending_q;
  reg        acc_we_q;
  reg [5:0]  acc_addr_q;
  reg [15:0] acc_wdata_q;

  wire access_start = req_synced & ~req_seen_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen_q      <= 1'b0;
      acc_valid_q     <= 1'b0;
      rdata_pending_q <= 1'b0;
    end else begin
      req_seen_q      <= req_synced;
      acc_valid_q     <= access_start;
      rdata_pending_q <= acc_valid_q;
    end
  end

  always @(posedge clk) begin
    if (access_start) begin
      acc_we_q    <= held_we_q;
      acc_addr_q  <= held_addr_q;
      acc_wdata_q <= held_wdata_q;
    end
  end

  // The register file's read data is valid one cycle after the access. The copy has no
  // reset, so an access completed just before a core reset is acknowledged with its data.
  always @(posedge clk) begin
    if (rdata_pending_q) begin
      core_rdata_q <= acc_rdata;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level_q <= 1'b0;
    end else if (rdata_pending_q) begin
      ack_level_q <= 1'b1;
    end else if (!req_synced) begin
      ack_level_q <= 1'b0;
    end
  end

  assign acc_valid = acc_valid_q;
  assign acc_we    = acc_we_q;
  assign acc_addr  = acc_addr_q;
  assign acc_wdata = acc_wdata_q;

endmodule
