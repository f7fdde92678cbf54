// Tap register of the filter, read and written one group per cycle.
module beq_taps #(
  parameter NTAPS = 12
) (
  input                     clk,
  input                     scan_en,
  input  [1:0]              fir_group,
  output [NTAPS/4*24-1:0]   fir_taps,
  input  [1:0]              upd_group,
  output [NTAPS/4*36-1:0]   upd_taps,
  input                     upd_write,
  input  [NTAPS/4*36-1:0]   upd_data,
  input                     restore_load,
  input  [1:0]              restore_word,
  input  [191:0]            restore_data,
  input                     init_load,
  output [NTAPS*36-1:0]     taps
);

  localparam GROUP = NTAPS / 4;
  localparam GROUPBITS = GROUP * 36;
  localparam TAPBITS = NTAPS * 36;
  localparam CENTRE = NTAPS / 2 * 36 + 16;   // real part of the centre tap is one

  wire [TAPBITS-1:0] tap_q;

  assign taps = tap_q;

  // READ PORTS
  wire [GROUPBITS-1:0] fir_selected = tap_q[fir_group * GROUPBITS +: GROUPBITS];

  assign upd_taps = tap_q[upd_group * GROUPBITS +: GROUPBITS];

  genvar tap;
  generate
    for (tap = 0; tap < GROUP; tap = tap + 1) begin : g_fir
      assign fir_taps[tap*24 +: 12] = fir_selected[tap*36+6 +: 12];
      assign fir_taps[tap*24+12 +: 12] = fir_selected[tap*36+24 +: 12];
    end
  endgenerate

  // WRITE REGIONS
  // Groups and restore words overlap without lining up, so each clock gate
  // covers the bits of one group that lie in one word.
  localparam [TAPBITS-1:0] INITIAL = {{(TAPBITS-1){1'b0}}, 1'b1} << CENTRE;

  genvar group;
  genvar word;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_group
      for (word = 0; word < 3; word = word + 1) begin : g_word
        localparam LOW = (group * GROUPBITS > word * 192) ? group * GROUPBITS : word * 192;
        localparam HIGH = ((group + 1) * GROUPBITS < (word + 1) * 192) ? (group + 1) * GROUPBITS : (word + 1) * 192;
        if (LOW < HIGH) begin : g_region
          wire enable = (upd_write & (upd_group == group)) | (restore_load & (restore_word == word)) | init_load;
          wire gated_clk;

          beq_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gclk        (gated_clk)
          );

          reg  [HIGH-LOW-1:0] value;

          always @(posedge gated_clk) begin
            if (restore_load)
              value <= restore_data[LOW-word*192 +: HIGH-LOW];
            else if (init_load)
              value <= INITIAL[LOW +: HIGH-LOW];
            else
              value <= upd_data[LOW-group*GROUPBITS +: HIGH-LOW];
          end

          assign tap_q[LOW +: HIGH-LOW] = value;
        end
      end
    end
  endgenerate

endmodule
