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
  wire [287:0]   stage4_beat;
  wire [287:0]   stage6_beat;
  wire [287:0]   stage7_beat;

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

  // beat data and byte enables, stored by group of bits
  // Each stage has a clock gate for each group, so that a group and the same group of the
  // next stage can hang from one tree buffer. The groups follow where the bits lie on a
  // placement (esw_delay_line_order).
  localparam GROUPS = 9;
  localparam GROUP_BITS = 288 / GROUPS;

  esw_delay_line_order u_order (
    .beat   ({s1_keep, s1_data}),
    .stored (stage_beat[1])
  );

  genvar stage;
  genvar group;
  generate
    for (stage = 2; stage <= 7; stage = stage + 1) begin : delay_stage
      for (group = 0; group < GROUPS; group = group + 1) begin : slice
        wire                   slice_clock;
        reg  [GROUP_BITS-1:0]  beat;

        esw_clock_gate u_gate (
          .clk         (clk),
          .enable      (step),
          .test_enable (scan_en),
          .gated_clk   (slice_clock)
        );

        always @(posedge slice_clock) begin
          beat <= stage_beat[stage-1][group*GROUP_BITS +: GROUP_BITS];
        end

        assign stage_beat[stage][group*GROUP_BITS +: GROUP_BITS] = beat;
      end
    end
  endgenerate

  // taps in bit order
  esw_delay_line_unorder u_stage4 (
    .stored (stage_beat[4]),
    .beat   (stage4_beat)
  );

  esw_delay_line_unorder u_stage6 (
    .stored (stage_beat[6]),
    .beat   (stage6_beat)
  );

  esw_delay_line_unorder u_stage7 (
    .stored (stage_beat[7]),
    .beat   (stage7_beat)
  );

  assign s3_valid = stage_valid[3];
  assign s3_first = stage_first[3];
  assign s4_valid = stage_valid[4];
  assign s4_first = stage_first[4];
  assign s4_data = stage4_beat[255:0];
  assign s4_keep = stage4_beat[287:256];

  // the stage 6 look-ahead shows a bubble when the next step drops one
  assign s6_valid = stage_valid[6] & ~squash;
  assign s6_first = stage_first[6];
  assign s6_last = stage_last[6];
  assign s6_keep = stage6_beat[287:256];

  assign s7_valid = stage_valid[7];
  assign s7_first = stage_first[7];
  assign s7_last = stage_last[7];
  assign s7_data = stage7_beat[255:0];
  assign s7_keep = stage7_beat[287:256];

endmodule
