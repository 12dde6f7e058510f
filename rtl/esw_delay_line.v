module esw_delay_line (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          advance,
  input          squash,
  input          s1_valid,
  input          s1_first,
  input          s1_last,
  input  [255:0] s1_data,
  input  [31:0]  s1_keep,
  output         s3_valid,
  output         s3_first,
  output         s4_valid,
  output         s4_first,
  output [255:0] s4_data,
  output [31:0]  s4_keep,
  output         s6_valid,
  output         s6_first,
  output         s6_last,
  output [31:0]  s6_keep,
  output         s7_valid,
  output         s7_first,
  output         s7_last,
  output [255:0] s7_data,
  output [31:0]  s7_keep
);

  wire           step;

  reg  [7:2]     stage_valid;
  reg  [7:2]     stage_first;
  reg  [7:2]     stage_last;

  wire [287:0]   stage_beat [1:7];

  assign step = advance & ~squash;

  // beat flags
  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 6'd0;
      stage_first <= 6'd0;
      stage_last <= 6'd0;
    end else if (step) begin
      stage_valid <= {stage_valid[6:2], s1_valid};
      stage_first <= {stage_first[6:2], s1_valid & s1_first};
      stage_last <= {stage_last[6:2], s1_valid & s1_last};
    end else if (advance) begin
      stage_valid[7] <= 1'b0;
    end
  end

  // beat data and byte enables
  assign stage_beat[1] = {s1_keep, s1_data};

  genvar stage;
  generate
    for (stage = 2; stage <= 7; stage = stage + 1) begin : delay_stage
      wire          stage_clock;
      reg  [287:0]  beat;

      esw_clock_gate u_gate (
        .clk         (clk),
        .enable      (step),
        .test_enable (scan_en),
        .gated_clk   (stage_clock)
      );

      always @(posedge stage_clock) begin
        beat <= stage_beat[stage-1];
      end

      assign stage_beat[stage] = beat;
    end
  endgenerate

  assign s3_valid = stage_valid[3];
  assign s3_first = stage_first[3];
  assign s4_valid = stage_valid[4];
  assign s4_first = stage_first[4];
  assign s4_data = stage_beat[4][255:0];
  assign s4_keep = stage_beat[4][287:256];

  // the stage 6 look-ahead shows a bubble when the next step drops one
  assign s6_valid = stage_valid[6] & ~squash;
  assign s6_first = stage_first[6];
  assign s6_last = stage_last[6];
  assign s6_keep = stage_beat[6][287:256];

  assign s7_valid = stage_valid[7];
  assign s7_first = stage_first[7];
  assign s7_last = stage_last[7];
  assign s7_data = stage_beat[7][255:0];
  assign s7_keep = stage_beat[7][287:256];

endmodule
