module esw_editor (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          advance,
  input          flow,
  input          squash,
  input  [31:0]  s4_head,
  input          s6_valid,
  input          s6_first,
  input          s6_last,
  input  [4:0]   s6_keep,
  input          s7_valid,
  input          s7_first,
  input          s7_last,
  input  [255:0] s7_data,
  input  [31:0]  s7_keep,
  input          frame_push,
  input          frame_pop,
  input          frame_rewrite,
  input          frame_completion,
  input  [1:0]   vlan_operation,
  input  [11:0]  vlan_id,
  input  [15:0]  discard_count,
  output         hold_next,
  output         e8_valid,
  output         e8_first,
  output         e8_last,
  output [255:0] e8_data,
  output [31:0]  e8_keep
);

  reg          push_frame;
  reg          pop_frame;
  reg          pending;
  reg          previous_first;
  reg          behind;
  reg          select_head;
  reg          select_push_body;
  reg          select_aligned_body;
  reg          select_behind_body;
  reg          select_plain_body;
  reg  [31:0]  stage5_head;
  reg  [31:0]  stage6_head;
  reg  [223:0] carry;
  reg  [31:0]  extra_keep;

  reg          output_valid;
  reg          output_first;
  reg          output_last;
  reg  [255:0] output_data;
  reg  [31:0]  output_keep;

  reg          next_valid;
  reg          next_first;
  reg          next_last;
  reg  [255:0] next_data;
  reg  [31:0]  next_keep;

  wire         consume;
  wire         head_step;
  wire         push_now;
  wire         behind_next;
  wire         merge_last;
  wire         extra_needed;
  wire         pending_next;
  wire         push_frame_next;
  wire         pop_frame_next;
  wire         aligned_next;
  wire         first_next;
  wire         body_next;
  wire [255:0] body_data;
  wire [31:0]  body_keep;
  wire         body_last;
  reg  [255:0] head_data;
  wire [31:0]  head_keep;
  wire         head_last;
  wire [255:0] push_body;
  wire [255:0] pop_body;
  wire [255:0] aligned_body;
  wire [31:0]  aligned_keep;
  wire         aligned_last;
  wire [255:0] push_head;
  wire [255:0] pop_head;
  wire [255:0] rewrite_head;
  wire [255:0] completion_head;
  wire [223:0] carry_next;
  wire [31:0]  extra_keep_next;
  wire         head_clk;
  wire         carry_clk;
  wire         output_clk;

  assign consume = advance && s7_valid;
  assign push_now = s7_first ? (vlan_operation == 2'd1) : push_frame;

  // frame operation
  always @(posedge clk) begin
    if (!rst_n) begin
      push_frame <= 1'b0;
      pop_frame <= 1'b0;
      previous_first <= 1'b0;
      behind <= 1'b0;
    end else if (consume) begin
      if (s7_first) begin
        push_frame <= frame_push;
        pop_frame <= frame_pop;
      end
      previous_first <= s7_first;
      behind <= behind_next;
    end
  end

  // first four bytes of stages 5 and 6, stepped like the delay line
  assign head_step = advance && !squash;

  esw_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_step),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    stage5_head <= s4_head;
    stage6_head <= stage5_head;
  end

  // a popped beat takes the first four bytes of the next beat from stage 6
  // once stage 6 shows a bubble inside the frame, the rest of the frame runs one beat behind
  assign behind_next = (behind && !s7_first) || !s6_valid;
  assign merge_last = s6_last && !s6_keep[4];

  // extra beat after the last input beat
  assign extra_needed = s7_last && !s7_first && ((push_frame && s7_keep[28]) || (pop_frame && behind && s7_keep[4]));
  assign pending_next = (pending && !flow) || (consume && extra_needed);

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= pending_next;
    end
  end

  // a pending beat takes the next slot that holds a beat; a bubble is used instead
  assign hold_next = pending_next && (advance ? s6_valid : s7_valid);

  // carried bytes
  assign carry_next[223:96] = s7_data[255:128];
  assign carry_next[95:32] = s7_first ? s7_data[95:32] : s7_data[127:64];
  assign carry_next[31:0] = push_now ? s7_data[255:224] : (s7_first ? s7_data[31:0] : s7_data[63:32]);
  assign extra_keep_next = push_frame ? {28'd0, s7_keep[31:28]} : {4'd0, s7_keep[31:4]};

  esw_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (consume),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always @(posedge carry_clk) begin
    carry <= carry_next;
    extra_keep <= extra_keep_next;
  end

  // body select for the next cycle, so that the wide mux is driven from registers
  assign push_frame_next = (consume && s7_first) ? frame_push : push_frame;
  assign pop_frame_next = (consume && s7_first) ? frame_pop : pop_frame;
  assign aligned_next = consume ? !behind_next : !behind;
  assign first_next = advance ? s6_first : s7_first;
  assign body_next = pending_next || !first_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      select_head <= 1'b0;
      select_push_body <= 1'b0;
      select_aligned_body <= 1'b0;
      select_behind_body <= 1'b0;
      select_plain_body <= 1'b0;
    end else begin
      select_head <= !body_next;
      select_push_body <= body_next && push_frame_next;
      select_aligned_body <= body_next && pop_frame_next && aligned_next;
      select_behind_body <= body_next && pop_frame_next && !aligned_next;
      select_plain_body <= body_next && !push_frame_next && !pop_frame_next;
    end
  end

  // candidate beats
  assign push_body = {s7_data[223:0], carry[31:0]};
  assign pop_body = {s7_data[31:0], carry};
  assign aligned_body = {stage6_head, s7_data[255:32]};
  assign push_head = {s7_data[223:96], vlan_id[7:0], 4'd0, vlan_id[11:8], 8'h00, 8'h81, s7_data[95:0]};
  assign pop_head = {stage6_head, s7_data[255:128], s7_data[95:0]};
  assign rewrite_head = {s7_data[255:128], vlan_id[7:0], s7_data[119:116], vlan_id[11:8], s7_data[111:0]};
  assign completion_head = {s7_data[255:128], discard_count[7:0], discard_count[15:8], s7_data[111:0]};

  // the last input beat of an aligned pop has no next beat to take bytes from
  assign aligned_keep = {s7_last ? 4'd0 : s6_keep[3:0], s7_keep[31:4]};
  assign aligned_last = s7_last || merge_last;

  // body beat, from the registered selects
  assign body_data = ({256{select_push_body}} & push_body) |
                     ({256{select_aligned_body}} & aligned_body) |
                     ({256{select_behind_body}} & pop_body) |
                     ({256{select_plain_body}} & s7_data);
  assign body_keep = ({32{select_push_body}} & {s7_keep[27:0], 4'hf}) |
                     ({32{select_aligned_body}} & aligned_keep) |
                     ({32{select_behind_body}} & {s7_keep[3:0], 28'hfffffff}) |
                     ({32{select_plain_body}} & s7_keep);
  assign body_last = (select_push_body && s7_last && !s7_keep[28]) ||
                     (select_aligned_body && aligned_last) ||
                     (select_behind_body && s7_last && !s7_keep[4]) ||
                     (select_plain_body && s7_last);

  // first beat, by the frame decision
  always @(*) begin
    if (frame_push) begin
      head_data = push_head;
    end else if (frame_pop) begin
      head_data = pop_head;
    end else if (frame_rewrite) begin
      head_data = rewrite_head;
    end else if (frame_completion) begin
      head_data = completion_head;
    end else begin
      head_data = s7_data;
    end
  end

  // a popped first beat is never the last, so only its top four byte enables change
  assign head_keep = frame_pop ? {s6_keep[3:0], s7_keep[27:0]} : s7_keep;
  assign head_last = frame_pop ? merge_last : s7_last;

  always @(*) begin
    next_valid = 1'b0;
    next_first = 1'b0;
    next_data = select_head ? head_data : body_data;
    next_keep = select_head ? head_keep : body_keep;
    next_last = select_head ? head_last : body_last;

    if (pending) begin
      next_valid = 1'b1;
      next_last = 1'b1;
      next_keep = extra_keep;
    end else if (consume) begin
      if (s7_first) begin
        next_valid = !frame_pop || s6_valid;
      end else if (pop_frame && !behind) begin
        next_valid = s7_last ? s7_keep[4] : s6_valid;
      end else begin
        next_valid = 1'b1;
      end
      next_first = s7_first || (pop_frame && behind && previous_first);
    end
  end

  // editor output register
  always @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (flow) begin
      output_valid <= next_valid;
    end
  end

  esw_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (flow),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    output_first <= next_first;
    output_last <= next_last;
    output_data <= next_data;
    output_keep <= next_keep;
  end

  assign e8_valid = output_valid;
  assign e8_first = output_first;
  assign e8_last = output_last;
  assign e8_data = output_data;
  assign e8_keep = output_keep;

endmodule
