// Fractionally spaced blind equalizer with per-beam tap banks.
module beq #(
  parameter NTAPS = 12
) (
  input         clk,
  input         rst_n,
  input         cfg_clk,
  input         cfg_rst_n,

  input         smp_valid,
  output        smp_ready,
  input  [9:0]  smp_i,
  input  [9:0]  smp_q,
  input         dwl_start,
  input  [5:0]  dwl_beam,

  output        sym_valid,
  input         sym_ready,
  output [11:0] sym_i,
  output [11:0] sym_q,
  output        sym_dwell,
  output [5:0]  sym_beam,

  input         reg_req,
  output        reg_ack,
  input         reg_we,
  input  [5:0]  reg_addr,
  input  [15:0] reg_wdata,
  output [15:0] reg_rdata,

  input         test_mode,
  input         scan_en,
  input  [8:0]  scan_in,
  output [8:0]  scan_out
);

  localparam GROUP = NTAPS / 4;
  localparam LINE = NTAPS + 8;
  localparam TAPBITS = NTAPS * 36;

  // RESETS
  wire core_rst_n;
  wire cfg_rst_sync_n;

  beq_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  beq_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // REGISTER PORT
  wire        acc_valid;
  wire        acc_we;
  wire [5:0]  acc_addr;
  wire [15:0] acc_wdata;
  wire [15:0] acc_rdata;

  beq_bridge u_bridge (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_sync_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_rst_n_raw (rst_n),
    .acc_valid      (acc_valid),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata)
  );

  wire [1:0]  cfg_mode;
  wire [15:0] cfg_cma_len;
  wire [15:0] cfg_cma_r;
  wire [3:0]  cfg_step_cma;
  wire [3:0]  cfg_step_dd;
  wire [10:0] cfg_radius0;
  wire [10:0] cfg_radius1;
  wire [10:0] cfg_radius2;
  wire [23:0] cfg_thresh0;
  wire [23:0] cfg_thresh1;
  wire [15:0] cfg_phase0;
  wire [15:0] cfg_phase1;
  wire [15:0] cfg_phase2;
  wire        drop_inc;
  wire [5:0]  cur_beam;
  wire        cur_beam_valid;

  beq_regs #(
    .NTAPS (NTAPS)
  ) u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .acc_valid      (acc_valid),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .cfg_mode       (cfg_mode),
    .cfg_cma_len    (cfg_cma_len),
    .cfg_cma_r      (cfg_cma_r),
    .cfg_step_cma   (cfg_step_cma),
    .cfg_step_dd    (cfg_step_dd),
    .cfg_radius0    (cfg_radius0),
    .cfg_radius1    (cfg_radius1),
    .cfg_radius2    (cfg_radius2),
    .cfg_thresh0    (cfg_thresh0),
    .cfg_thresh1    (cfg_thresh1),
    .cfg_phase0     (cfg_phase0),
    .cfg_phase1     (cfg_phase1),
    .cfg_phase2     (cfg_phase2),
    .drop_inc       (drop_inc),
    .cur_beam       (cur_beam),
    .cur_beam_valid (cur_beam_valid)
  );

  // SAMPLE BUFFER
  wire [1:0]  head_valid;
  wire [26:0] head0;
  wire [26:0] head1;
  wire        pop_one;
  wire        pop_two;

  beq_smp u_smp (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .dwl_start  (dwl_start),
    .dwl_beam   (dwl_beam),
    .head_valid (head_valid),
    .head0      (head0),
    .head1      (head1),
    .pop_one    (pop_one),
    .pop_two    (pop_two)
  );

  // SEQUENCER
  wire [9:0]  hist_room;
  wire        hist_push;
  wire        dline_shift;
  wire        dline_clear;
  wire        upd_start;
  wire        upd_enable;
  wire        fir_start;
  wire        fir_mode;
  wire        fir_first;
  wire [5:0]  fir_beam;
  wire        bnd_start;
  wire        bnd_save;
  wire [5:0]  bnd_old_beam;
  wire [5:0]  bnd_new_beam;
  wire        bnd_done;
  wire [15:0] count;
  wire        count_load;
  wire [15:0] count_restore;

  beq_seq u_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .head_valid     (head_valid),
    .head0_start    (head0[26]),
    .head0_beam     (head0[25:20]),
    .head1_start    (head1[26]),
    .pop_one        (pop_one),
    .pop_two        (pop_two),
    .drop_inc       (drop_inc),
    .hist_room      (hist_room),
    .hist_push      (hist_push),
    .cfg_cma_len    (cfg_cma_len),
    .cur_beam       (cur_beam),
    .cur_beam_valid (cur_beam_valid),
    .dline_shift    (dline_shift),
    .dline_clear    (dline_clear),
    .upd_start      (upd_start),
    .upd_enable     (upd_enable),
    .fir_start      (fir_start),
    .fir_mode       (fir_mode),
    .fir_first      (fir_first),
    .fir_beam       (fir_beam),
    .bnd_start      (bnd_start),
    .bnd_save       (bnd_save),
    .bnd_old_beam   (bnd_old_beam),
    .bnd_new_beam   (bnd_new_beam),
    .bnd_done       (bnd_done),
    .count          (count),
    .count_load     (count_load),
    .count_restore  (count_restore)
  );

  // DELAY LINE
  wire [LINE*20-1:0] line;

  beq_dline #(
    .NTAPS (NTAPS)
  ) u_dline (
    .clk        (clk),
    .scan_en    (scan_en),
    .shift      (dline_shift),
    .clear      (dline_clear),
    .sample_old (head0[19:0]),
    .sample_new (head1[19:0]),
    .line       (line)
  );

  // TAP REGISTER
  wire [1:0]         fir_group;
  wire [GROUP*24-1:0] fir_taps;
  wire [1:0]         upd_group;
  wire [GROUP*36-1:0] upd_taps;
  wire               upd_write;
  wire [GROUP*36-1:0] upd_data;
  wire               restore_load;
  wire [1:0]         restore_word;
  wire [191:0]       restore_data;
  wire               init_load;
  wire [TAPBITS-1:0] taps;

  beq_taps #(
    .NTAPS (NTAPS)
  ) u_taps (
    .clk          (clk),
    .scan_en      (scan_en),
    .fir_group    (fir_group),
    .fir_taps     (fir_taps),
    .upd_group    (upd_group),
    .upd_taps     (upd_taps),
    .upd_write    (upd_write),
    .upd_data     (upd_data),
    .restore_load (restore_load),
    .restore_word (restore_word),
    .restore_data (restore_data),
    .init_load    (init_load),
    .taps         (taps)
  );

  // FILTER
  wire        y_valid;
  wire [11:0] y_i;
  wire [11:0] y_q;
  wire        y_mode;
  wire        y_first;
  wire [5:0]  y_beam;

  beq_fir #(
    .NTAPS (NTAPS)
  ) u_fir (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .start     (fir_start),
    .mode      (fir_mode),
    .first     (fir_first),
    .beam      (fir_beam),
    .tap_group (fir_group),
    .taps      (fir_taps),
    .line      (line[NTAPS*20-1:0]),
    .y_valid   (y_valid),
    .y_i       (y_i),
    .y_q       (y_q),
    .y_mode    (y_mode),
    .y_first   (y_first),
    .y_beam    (y_beam)
  );

  assign hist_push = y_valid;

  // ERROR UNIT
  wire        e_valid;
  wire [11:0] e_i;
  wire [11:0] e_q;
  wire [2:0]  e_step;

  beq_err u_err (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .y_valid      (y_valid),
    .y_i          (y_i),
    .y_q          (y_q),
    .y_mode       (y_mode),
    .cfg_mode     (cfg_mode),
    .cfg_cma_r    (cfg_cma_r),
    .cfg_step_cma (cfg_step_cma),
    .cfg_step_dd  (cfg_step_dd),
    .cfg_radius0  (cfg_radius0),
    .cfg_radius1  (cfg_radius1),
    .cfg_radius2  (cfg_radius2),
    .cfg_thresh0  (cfg_thresh0),
    .cfg_thresh1  (cfg_thresh1),
    .cfg_phase0   (cfg_phase0),
    .cfg_phase1   (cfg_phase1),
    .cfg_phase2   (cfg_phase2),
    .e_valid      (e_valid),
    .e_i          (e_i),
    .e_q          (e_q),
    .e_step       (e_step)
  );

  // LMS UPDATER
  beq_lms #(
    .NTAPS (NTAPS)
  ) u_lms (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .start     (upd_start),
    .enable    (upd_enable),
    .e_valid   (e_valid),
    .e_i       (e_i),
    .e_q       (e_q),
    .e_step    (e_step),
    .line      (line[LINE*20-1:120]),
    .tap_group (upd_group),
    .taps      (upd_taps),
    .write     (upd_write),
    .data      (upd_data)
  );

  // TAP BANK
  beq_bank #(
    .NTAPS (NTAPS)
  ) u_bank (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .start         (bnd_start),
    .save          (bnd_save),
    .old_beam      (bnd_old_beam),
    .new_beam      (bnd_new_beam),
    .done          (bnd_done),
    .taps          (taps),
    .count         (count),
    .restore_load  (restore_load),
    .restore_word  (restore_word),
    .restore_data  (restore_data),
    .init_load     (init_load),
    .count_load    (count_load),
    .count_restore (count_restore)
  );

  // HISTORY BUFFER
  beq_hist u_hist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .push      (hist_push),
    .push_data ({y_first, y_beam, y_q, y_i}),
    .room      (hist_room),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .sym_dwell (sym_dwell),
    .sym_beam  (sym_beam)
  );

  // SCAN
  // Chains are stitched after placement, so the RTL only ties the outputs.
  assign scan_out = 9'd0;

endmodule
