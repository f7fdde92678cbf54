// Delay line of complex samples that shifts by one sample pair per symbol.
module beq_dline #(
  parameter NTAPS = 12
) (
  input                          clk,
  input                          scan_en,
  input                          shift,
  input                          clear,
  input      [19:0]              sample_old,
  input      [19:0]              sample_new,
  output reg [(NTAPS+8)*20-1:0] line
);

  localparam LINE = NTAPS + 8;

  wire gated_clk;

  beq_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift | clear),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // Position 0 holds the newest sample. A clear wins over a shift.
  wire [LINE*20-1:0] shifted = {line[(LINE-2)*20-1:0], sample_old, sample_new};

  always @(posedge gated_clk) begin
    line <= clear ? {(LINE*20){1'b0}} : shifted;
  end

endmodule
