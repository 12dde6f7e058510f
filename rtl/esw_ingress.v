module esw_ingress (
  input          clk,
  input          rst_n,
  input          core_rst_n,
  input          scan_en,
  input          clearing,
  input          in_tvalid,
  output         in_tready,
  input  [255:0] in_tdata,
  input  [31:0]  in_tkeep,
  input          in_tlast,
  input  [21:0]  in_tuser,
  output         ingress_valid,
  output [255:0] ingress_data,
  output [31:0]  ingress_keep,
  output         ingress_last,
  output [20:0]  ingress_user,
  input          ingress_take
);

  reg          ready;
  reg          in_frame;
  reg          discarding;
  reg          port_valid;
  reg          skid_valid;
  reg  [309:0] port_beat;
  reg  [309:0] skid_beat;

  wire         transfer;
  wire         discard;
  wire         accept;
  wire         single_beat;
  wire         port_free;
  wire         skid_free;
  wire         port_valid_next;
  wire         skid_valid_next;
  wire [309:0] input_beat;
  wire         port_clock;
  wire         skid_clock;

  // The raw reset drops ready at the port at once, so no beat is taken on the first edge of a
  // reset. Inside, the ready register stands for it: the synchronized reset clears every control
  // register on that edge, and the raw reset then reaches no register.
  assign in_tready = ready & core_rst_n;

  assign transfer = in_tvalid & ready;

  // A core reset can cut a frame at the port, and the source then sends its other beats. A beat
  // that should open a frame but lacks the first-beat flag is dropped with the rest of its frame.
  assign discard = discarding | (~in_frame & ~in_tuser[21]);
  assign accept = transfer & ~discard;
  assign single_beat = accept & ~in_frame & in_tlast;
  assign input_beat = {in_tuser[20:0], in_tlast, in_tkeep, in_tdata};

  // port register and skid occupancy
  assign port_free = ~port_valid | ingress_take;
  assign skid_free = ~skid_valid | ingress_take;
  assign port_valid_next = port_free ? (skid_valid | accept) : 1'b1;
  assign skid_valid_next = port_free ? (skid_valid & accept) : (skid_valid | accept);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      in_frame <= 1'b0;
      discarding <= 1'b0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready <= ~skid_valid_next & ~clearing & ~single_beat;
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
      if (accept)
        in_frame <= ~in_tlast;
      if (transfer & discard)
        discarding <= ~in_tlast;
    end
  end

  // beats
  esw_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_free),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  esw_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_free),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always @(posedge port_clock) begin
    port_beat <= skid_valid ? skid_beat : input_beat;
  end

  always @(posedge skid_clock) begin
    skid_beat <= input_beat;
  end

  assign ingress_valid = port_valid;
  assign ingress_data = port_beat[255:0];
  assign ingress_keep = port_beat[287:256];
  assign ingress_last = port_beat[288];
  assign ingress_user = port_beat[309:289];

endmodule
