module esw_config #(
  parameter SUBTABLES = 2
) (
  input                   clk,
  input                   rst_n,
  input                   scan_en,
  input                   advance,
  input                   squash,
  input                   s4_valid,
  input                   s4_first,
  input  [255:0]          s4_data,
  input  [31:0]           s4_keep,
  input  [5:0]            key_function,
  input                   key_origin,
  input                   key_config_type,
  output reg              clearing,
  output [7:0]            key_mask,
  output [SUBTABLES-1:0]  table_write,
  output [7:0]            table_address,
  output [255:0]          table_data,
  output reg              frame_config,
  output reg [21:0]       frame_default_action,
  output reg [5:0]        frame_exception_function
);

  wire         step;
  wire         frame_start;
  wire         record_beat;
  wire         full_beat;
  wire [7:0]   opcode;
  wire [5:0]   record_function;
  wire         executable;
  wire         record;
  wire         bucket_record;
  wire         mask_record;
  wire         action_record;
  wire         exception_record;
  wire         administrative_record;
  wire         bucket_data;
  wire         clear_write;
  wire         frame_clock;

  wire [511:0]  mask_table;
  wire [1407:0] action_table;

  reg          executing;
  reg          bucket_pending;
  reg  [7:0]   bucket_subtable;
  reg  [7:0]   bucket_index;
  reg  [7:0]   clear_index;
  reg  [5:0]   exception_function;
  reg  [5:0]   administrative_function;

  assign step = advance & ~squash;
  assign frame_start = step & s4_valid & s4_first;
  assign record_beat = step & s4_valid & ~s4_first & executing;

  // record decode at e5
  assign full_beat = &s4_keep;
  assign opcode = s4_data[7:0];
  assign record_function = s4_data[13:8];
  assign executable = ~key_origin & key_config_type & (key_function == administrative_function);
  assign record = record_beat & full_beat & ~bucket_pending;
  assign bucket_record = record & (opcode == 8'h01);
  assign mask_record = record & (opcode == 8'h02);
  assign action_record = record & (opcode == 8'h03);
  assign exception_record = record & (opcode == 8'h04);
  assign administrative_record = record & (opcode == 8'h05);
  assign bucket_data = record_beat & full_beat & bucket_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      executing <= 1'b0;
      bucket_pending <= 1'b0;
    end else if (frame_start) begin
      executing <= executable;
      bucket_pending <= 1'b0;
    end else if (record_beat) begin
      bucket_pending <= bucket_record;
    end
  end

  always @(posedge clk) begin
    if (bucket_record) begin
      bucket_subtable <= s4_data[15:8];
      bucket_index <= s4_data[23:16];
    end
  end

  // global registers
  always @(posedge clk) begin
    if (!rst_n) begin
      exception_function <= 6'd0;
      administrative_function <= 6'd0;
    end else begin
      if (exception_record)
        exception_function <= record_function;
      if (administrative_record)
        administrative_function <= record_function;
    end
  end

  // per-function key mask and default action
  genvar function_index;
  generate
    for (function_index = 0; function_index < 64; function_index = function_index + 1) begin : function_register
      localparam [5:0] FUNCTION = function_index;
      wire       mask_load;
      wire       action_load;
      wire       mask_clock;
      wire       action_clock;
      reg  [7:0]  mask;
      reg  [21:0] action;

      assign mask_load = ~rst_n | (mask_record & (record_function == FUNCTION));
      assign action_load = ~rst_n | (action_record & (record_function == FUNCTION));

      esw_clock_gate u_mask_gate (
        .clk         (clk),
        .enable      (mask_load),
        .test_enable (scan_en),
        .gated_clk   (mask_clock)
      );

      esw_clock_gate u_action_gate (
        .clk         (clk),
        .enable      (action_load),
        .test_enable (scan_en),
        .gated_clk   (action_clock)
      );

      always @(posedge mask_clock) begin
        if (!rst_n)
          mask <= 8'hff;
        else
          mask <= s4_data[23:16];
      end

      always @(posedge action_clock) begin
        if (!rst_n)
          action <= 22'd0;
        else
          action <= s4_data[53:32];
      end

      assign mask_table[8*function_index+7:8*function_index] = mask;
      assign action_table[22*function_index+21:22*function_index] = action;
    end
  endgenerate

  assign key_mask = mask_table[8*key_function +: 8];

  // registers captured with each frame at e5
  esw_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_clock)
  );

  always @(posedge frame_clock) begin
    if (!rst_n) begin
      frame_config <= 1'b0;
      frame_default_action <= 22'd0;
      frame_exception_function <= 6'd0;
    end else begin
      frame_config <= executable;
      frame_default_action <= action_table[22*key_function +: 22];
      frame_exception_function <= exception_function;
    end
  end

  // bucket clear after reset, then bucket writes in the data beat's slot
  always @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= 8'd0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'd255)
        clearing <= 1'b0;
    end
  end

  assign clear_write = clearing & rst_n;

  genvar table_index;
  generate
    for (table_index = 0; table_index < SUBTABLES; table_index = table_index + 1) begin : table_select
      localparam [7:0] SUBTABLE = table_index;
      assign table_write[table_index] = clear_write | (bucket_data & (bucket_subtable == SUBTABLE));
    end
  endgenerate

  assign table_address = clearing ? clear_index : bucket_index;
  assign table_data = clearing ? 256'd0 : s4_data;

endmodule
