module esw_arbiter (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              advance,
  input              ingress_valid,
  input  [255:0]     ingress_data,
  input  [31:0]      ingress_keep,
  input              ingress_last,
  input  [20:0]      ingress_user,
  output             ingress_take,
  input              frame_ready,
  input              rd_valid,
  output             rd_ready,
  input  [255:0]     rd_data,
  input  [31:0]      rd_keep,
  input              rd_last,
  input  [5:0]       rd_function,
  input              rd_origin,
  input  [1:0]       rd_passes,
  input  [13:0]      rd_length,
  input              rd_overrun,
  output reg         s1_valid,
  output reg         s1_first,
  output reg         s1_last,
  output reg [1:0]   s1_index,
  output reg [255:0] s1_data,
  output reg [31:0]  s1_keep,
  output reg [5:0]   s1_function,
  output reg         s1_origin,
  output reg [13:0]  s1_length,
  output reg [1:0]   s1_passes,
  output reg         s1_exception
);

  reg          in_frame;
  reg          from_recirc;
  reg          spacing;
  reg  [1:0]   beat_count;

  wire         start;
  wire         take_recirc;
  wire         take_ingress;
  wire         take;
  wire         beat_last;
  wire         single_beat;
  wire [1:0]   beat_index;
  wire         stage_clock;

  // frames switch only at a boundary, a complete stored frame first
  assign start = ~in_frame & ~spacing;
  assign take_recirc = advance & rd_valid & (in_frame ? from_recirc : (start & frame_ready));
  assign take_ingress = advance & ingress_valid & (in_frame ? ~from_recirc : (start & ~frame_ready));
  assign take = take_recirc | take_ingress;
  assign rd_ready = take_recirc;
  assign ingress_take = take_ingress;

  assign beat_last = take_recirc ? rd_last : ingress_last;
  assign single_beat = ~in_frame & beat_last;
  assign beat_index = ~in_frame ? 2'd0 : ((beat_count == 2'd3) ? 2'd3 : (beat_count + 2'd1));

  // frame position
  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      in_frame <= 1'b0;
      from_recirc <= 1'b0;
      spacing <= 1'b0;
      beat_count <= 2'd0;
    end else if (advance) begin
      s1_valid <= take;

      // the skid can hold the next header right behind a one-beat frame after a stall, so an empty slot is put between them here
      spacing <= take & single_beat;

      if (take) begin
        in_frame <= ~beat_last;
        beat_count <= beat_index;
      end
      if (take & ~in_frame)
        from_recirc <= take_recirc;
    end
  end

  // stage 1 beat
  esw_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always @(posedge stage_clock) begin
    s1_first <= ~in_frame;
    s1_last <= beat_last;
    s1_index <= beat_index;
    if (take_recirc) begin
      s1_data <= rd_data;
      s1_keep <= rd_keep;
      s1_function <= rd_function;
      s1_origin <= rd_origin;
      s1_length <= rd_length;
      s1_passes <= rd_passes;
      s1_exception <= rd_overrun | single_beat;
    end else begin
      s1_data <= ingress_data;
      s1_keep <= ingress_keep;
      s1_function <= ingress_user[5:0];
      s1_origin <= ingress_user[6];
      s1_length <= ingress_user[20:7];
      s1_passes <= 2'd0;
      s1_exception <= single_beat;
    end
  end

endmodule
