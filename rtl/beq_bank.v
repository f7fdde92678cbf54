// Tap-bank controller that saves and restores the tap set and count of each beam.
module beq_bank #(
  parameter NTAPS = 12
) (
  input                      clk,
  input                      rst_n,
  input                      test_mode,
  input                      scan_en,
  input                      start,
  input                      save,
  input      [5:0]           old_beam,
  input      [5:0]           new_beam,
  output reg                 done,
  input      [NTAPS*36-1:0]  taps,
  input      [15:0]          count,
  output reg                 restore_load,
  output reg [1:0]           restore_word,
  output     [191:0]         restore_data,
  output reg                 init_load,
  output reg                 count_load,
  output     [15:0]          count_restore
);

  // SCHEDULE
  // Steps 0 to 3 write tap words 0 to 2 and the count word of the old beam,
  // steps 4 to 7 read the count word and tap words 0 to 2 of the new beam.
  // Read data is captured two steps after its read and loaded one step later.
  reg         active;
  reg  [3:0]  step;
  reg  [63:0] saved;
  reg         save_q;
  reg         restore_q;

  wire [3:0]  next_step = start ? 4'd0 : step + 4'd1;
  wire        running = start | active;
  wire        writing = running & ~next_step[2] & ~next_step[3];
  wire        reading = running & next_step[2] & ~next_step[3];
  wire [1:0]  word = next_step[1:0] - {1'b0, reading};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 4'd0;
      saved <= 64'd0;
      save_q <= 1'b0;
      restore_q <= 1'b0;
      done <= 1'b0;
      count_load <= 1'b0;
      restore_load <= 1'b0;
      init_load <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        save_q <= save;
        restore_q <= saved[new_beam] | (save & (old_beam == new_beam));
        if (save)
          saved[old_beam] <= 1'b1;
      end else if (step == 4'd10) begin
        active <= 1'b0;
      end
      if (running)
        step <= next_step;
      done <= active & (step == 4'd4);
      count_load <= active & (step == 4'd5);
      restore_load <= active & restore_q & (step >= 4'd6) & (step <= 4'd8);
      init_load <= active & ~restore_q & (step == 4'd6);
    end
  end

  always @(posedge clk) begin
    restore_word <= step[1:0] - 2'd2;
  end

  // MACRO CONTROL
  // Enables, address and word select come straight from flops.
  reg         enable_low;    // bank 0, which also holds the count word
  reg         enable_high;   // banks 1 and 2
  reg         write_enable;
  reg         read_enable;
  reg  [7:0]  address;
  reg  [1:0]  word_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_low <= 1'b0;
      enable_high <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      enable_low <= writing ? (start ? save : save_q) : (reading & restore_q);
      enable_high <= writing ? ((start ? save : save_q) & (word != 2'd3)) : (reading & restore_q & (word != 2'd3));
      write_enable <= writing;
      read_enable <= reading;
    end
  end

  reg  [5:0]  old_beam_q;
  reg  [5:0]  new_beam_q;

  always @(posedge clk) begin
    if (start) begin
      old_beam_q <= old_beam;
      new_beam_q <= new_beam;
    end
    address <= {(writing ? (start ? old_beam : old_beam_q) : new_beam_q), word};
    word_q <= word;
  end

  // WRITE DATA
  // Four words wide, so the count cycle (word 3) reads zeros and not past the end
  wire [767:0] padded = {{(768-NTAPS*36){1'b0}}, taps};
  wire [191:0] write_word = padded[word_q * 192 +: 192];
  wire [63:0]  din0 = (word_q == 2'd3) ? {48'd0, count} : write_word[63:0];

  // MACROS AND READ CAPTURE
  // Every DOUT bit goes straight into its capture flop.
  wire [63:0] dout0;
  wire [63:0] dout1;
  wire [63:0] dout2;

  beq_sram_256x64 u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (enable_low),
    .wen       (write_enable),
    .ren       (read_enable),
    .addr      (address),
    .din       (din0),
    .dout      (dout0)
  );

  beq_sram_256x64 u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (enable_high),
    .wen       (write_enable),
    .ren       (read_enable),
    .addr      (address),
    .din       (write_word[127:64]),
    .dout      (dout1)
  );

  beq_sram_256x64 u_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (enable_high),
    .wen       (write_enable),
    .ren       (read_enable),
    .addr      (address),
    .din       (write_word[191:128]),
    .dout      (dout2)
  );

  reg  read_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= enable_low & read_enable;
  end

  wire capture_clk;

  beq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  reg  [63:0] capture0;
  reg  [63:0] capture1;
  reg  [63:0] capture2;

  always @(posedge capture_clk) begin
    capture0 <= dout0;
    capture1 <= dout1;
    capture2 <= dout2;
  end

  assign restore_data = {capture2, capture1, capture0};
  assign count_restore = restore_q ? capture0[15:0] : 16'd0;

endmodule
