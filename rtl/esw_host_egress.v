module esw_host_egress (
  input          clk,
  input          rst_n,
  input          port_rst_n,
  input          scan_en,
  input          in_valid,
  input  [255:0] in_data,
  input  [31:0]  in_keep,
  input          in_last,
  input  [7:0]   in_user,
  output         ready_next,
  output         host_tvalid,
  input          host_tready,
  output [255:0] host_tdata,
  output [31:0]  host_tkeep,
  output         host_tlast,
  output [8:0]   host_tuser
);

  reg          open_frame;
  wire [8:0]   in_beat_user;

  reg          output_valid;
  reg  [255:0] output_data;
  reg  [31:0]  output_keep;
  reg          output_last;
  reg  [8:0]   output_user;

  reg          skid_valid;
  reg  [255:0] skid_data;
  reg  [31:0]  skid_keep;
  reg          skid_last;
  reg  [8:0]   skid_user;

  wire output_free;
  wire output_load;
  wire skid_load;
  wire skid_valid_next;
  wire output_clk;
  wire skid_clk;

  // first-beat flag, so that a receiver can drop a frame that a core reset cut short
  assign in_beat_user = {~open_frame, in_user};

  always @(posedge clk) begin
    if (!rst_n)
      open_frame <= 1'b0;
    else if (in_valid)
      open_frame <= ~in_last;
  end

  // register state
  assign output_free = !output_valid || host_tready;
  assign output_load = output_free && (skid_valid || in_valid);
  assign skid_load = in_valid && !skid_valid && !output_free;
  assign skid_valid_next = !output_free && (skid_valid || in_valid);

  // the pipeline may send a beat in the next cycle only if the skid will be empty
  assign ready_next = !skid_valid_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= skid_valid || in_valid;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // output register
  esw_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    if (skid_valid) begin
      output_data <= skid_data;
      output_keep <= skid_keep;
      output_last <= skid_last;
      output_user <= skid_user;
    end else begin
      output_data <= in_data;
      output_keep <= in_keep;
      output_last <= in_last;
      output_user <= in_beat_user;
    end
  end

  // skid entry
  esw_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_keep <= in_keep;
    skid_last <= in_last;
    skid_user <= in_beat_user;
  end

  // no transfer is offered while the core reset is asserted
  assign host_tvalid = output_valid && port_rst_n;
  assign host_tdata = output_data;
  assign host_tkeep = output_keep;
  assign host_tlast = output_last;
  assign host_tuser = output_user;

endmodule
