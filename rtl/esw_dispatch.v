module esw_dispatch (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          host_ready_next,
  input          uplink_almost_full,
  input          hold_next,
  output         advance,
  output         flow,
  input          s7_valid,
  input          s7_first,
  input  [5:0]   f_function,
  input          f_origin,
  input  [13:0]  f_length,
  input  [1:0]   f_passes,
  input  [1:0]   f_tags,
  input  [9:0]   f_action,
  input          f_config,
  input          f_exception,
  input  [5:0]   f_exception_function,
  input  [2:0]   f_fit,
  input          f_desc_free,
  output         frame_push,
  output         frame_pop,
  output         frame_rewrite,
  output         frame_completion,
  input          e8_valid,
  input          e8_first,
  input          e8_last,
  input  [255:0] e8_data,
  input  [31:0]  e8_keep,
  output         host_valid,
  output [255:0] host_data,
  output [31:0]  host_keep,
  output         host_last,
  output [7:0]   host_user,
  output         uplink_valid,
  output [255:0] uplink_data,
  output [31:0]  uplink_keep,
  output         uplink_last,
  output         reserve_valid,
  output [9:0]   reserve_beats,
  output         recirc_valid,
  output [255:0] recirc_data,
  output [31:0]  recirc_keep,
  output         recirc_last,
  output         recirc_first,
  output [5:0]   recirc_function,
  output         recirc_origin,
  output [1:0]   recirc_passes,
  output [13:0]  recirc_length
);

  reg          flow_register;
  reg          advance_register;

  reg          to_host;
  reg          to_uplink;
  reg          to_recirc;
  reg  [7:0]   user;
  reg  [5:0]   function_number;
  reg          origin;
  reg  [1:0]   passes;
  reg  [13:0]  length;

  wire         flow_next;
  wire [1:0]   kind;
  wire [1:0]   operation;
  wire         operation_push;
  wire         operation_pop;
  wire         operation_rewrite;
  wire         has_tag;
  wire         push_allowed;
  wire         pop_allowed;
  wire         fit;
  wire         plain;
  wire         loop_free;
  wire         admitted;
  wire         exception;
  wire         forward;
  wire         dest_host;
  wire         dest_uplink;
  wire         dest_recirc;
  wire [5:0]   dest_function;
  wire [9:0]   beats_whole;
  wire [9:0]   beats_one_more;
  wire [9:0]   beats_two_more;
  wire [9:0]   beats_plus;
  wire [9:0]   beats_same;
  wire [9:0]   beats_minus;
  wire [13:0]  length_next;
  wire         frame_start;
  wire         frame_clk;

  // pipeline enable, one cycle ahead
  assign flow_next = host_ready_next && !uplink_almost_full;

  always @(posedge clk) begin
    if (!rst_n) begin
      flow_register <= 1'b0;
      advance_register <= 1'b0;
    end else begin
      flow_register <= flow_next;
      advance_register <= flow_next && !hold_next;
    end
  end

  assign flow = flow_register;
  assign advance = advance_register;

  // destination rules
  assign kind = f_action[1:0];
  assign operation = f_action[9:8];
  assign operation_push = operation == 2'd1;
  assign operation_pop = operation == 2'd2;
  assign operation_rewrite = operation == 2'd3;
  assign has_tag = f_tags != 2'd0;
  assign push_allowed = operation_push && !f_tags[1];
  assign pop_allowed = operation_pop && has_tag;

  assign plain = !f_config && !f_exception && kind != 2'd3;
  assign loop_free = !f_passes[1] && f_desc_free;
  assign fit = push_allowed ? f_fit[2] : (pop_allowed ? f_fit[0] : f_fit[1]);
  assign admitted = loop_free && fit;

  assign exception = !f_config && (f_exception || kind == 2'd3 || (operation_push && f_tags[1]) || (kind == 2'd2 && !admitted));
  assign forward = !f_config && !exception;

  assign dest_host = f_config || exception || (forward && kind == 2'd1);
  assign dest_uplink = forward && kind == 2'd0;
  assign dest_recirc = plain && kind == 2'd2 && !(operation_push && f_tags[1]) && admitted;
  assign dest_function = f_config ? f_function : (exception ? f_exception_function : f_action[7:2]);

  // edits for the editor, written out flat because they select the wide data mux
  assign frame_push = plain && push_allowed && (kind != 2'd2 || (loop_free && f_fit[2]));
  assign frame_pop = plain && pop_allowed && (kind != 2'd2 || (loop_free && f_fit[0]));
  assign frame_rewrite = plain && operation_rewrite && has_tag && (kind != 2'd2 || (loop_free && f_fit[1]));
  assign frame_completion = f_config;

  // recirculation reservation
  assign beats_whole = {1'b0, f_length[13:5]};
  assign beats_one_more = beats_whole + 10'd1;
  assign beats_two_more = beats_whole + 10'd2;
  assign beats_plus = (f_length[4:0] > 5'd28) ? beats_two_more : beats_one_more;
  assign beats_same = (f_length[4:0] != 5'd0) ? beats_one_more : beats_whole;
  assign beats_minus = (f_length[4:0] > 5'd4) ? beats_one_more : beats_whole;
  assign reserve_beats = push_allowed ? beats_plus : (pop_allowed ? beats_minus : beats_same);
  assign length_next = push_allowed ? f_length + 14'd4 : (pop_allowed ? f_length - 14'd4 : f_length);

  assign frame_start = advance_register && s7_valid && s7_first;
  assign reserve_valid = frame_start && dest_recirc;

  // frame attributes
  always @(posedge clk) begin
    if (!rst_n) begin
      to_host <= 1'b0;
      to_uplink <= 1'b0;
      to_recirc <= 1'b0;
    end else if (frame_start) begin
      to_host <= dest_host;
      to_uplink <= dest_uplink;
      to_recirc <= dest_recirc;
    end
  end

  esw_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always @(posedge frame_clk) begin
    user <= {exception, f_config, dest_function};
    function_number <= f_function;
    origin <= f_origin;
    passes <= f_passes + 2'd1;
    length <= length_next;
  end

  // host egress
  assign host_valid = flow_register && e8_valid && to_host;
  assign host_data = e8_data;
  assign host_keep = e8_keep;
  assign host_last = e8_last;
  assign host_user = user;

  // uplink FIFO
  assign uplink_valid = flow_register && e8_valid && to_uplink;
  assign uplink_data = e8_data;
  assign uplink_keep = e8_keep;
  assign uplink_last = e8_last;

  // recirculation
  assign recirc_valid = flow_register && e8_valid && to_recirc;
  assign recirc_data = e8_data;
  assign recirc_keep = e8_keep;
  assign recirc_last = e8_last;
  assign recirc_first = e8_first;
  assign recirc_function = function_number;
  assign recirc_origin = origin;
  assign recirc_passes = passes;
  assign recirc_length = length;

endmodule
