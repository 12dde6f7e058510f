module esw_lookup #(
  parameter SUBTABLES = 2
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input                    advance,
  input                    squash,
  input                    s4_valid,
  input                    s4_first,
  input                    s6_valid,
  input                    s6_first,
  input  [104:0]           key,
  input  [1:0]             key_tags,
  input  [13:0]            key_length,
  input  [1:0]             key_passes,
  input                    key_exception,
  input  [7:0]             key_mask,
  input  [SUBTABLES-1:0]   table_write,
  input  [7:0]             table_address,
  input  [255:0]           table_data,
  input                    frame_config,
  input  [21:0]            frame_default_action,
  input  [5:0]             frame_exception_function,
  input  [9:0]             free_beats,
  input                    desc_free,
  output reg [5:0]         f_function,
  output reg               f_origin,
  output reg [13:0]        f_length,
  output reg [1:0]         f_passes,
  output reg [1:0]         f_tags,
  output reg [21:0]        f_action,
  output reg               f_config,
  output reg               f_exception,
  output reg [5:0]         f_exception_function,
  output reg [2:0]         f_fit,
  output reg               f_desc_free
);

  localparam WAYS = 2 * SUBTABLES;

  wire         step;
  wire         frame_start;
  wire         lookup_start;
  wire         record_load;

  wire [104:0] field_mask;
  wire [104:0] masked_key;
  wire [111:0] key_bytes;

  wire [13:0]  length_short;
  wire [14:0]  length_long;
  wire [9:0]   beats_short;
  wire [9:0]   beats_plain;
  wire [9:0]   beats_long;
  wire         loop_length_fits;

  wire [WAYS-1:0]    way_match;
  wire [22*WAYS-1:0] way_entry_action;

  wire         e5_clock;
  wire         e6_clock;
  wire         e7_clock;

  reg  [104:0] lookup_key;
  reg  [5:0]   lookup_function;
  reg          lookup_origin;
  reg  [13:0]  lookup_length;
  reg  [1:0]   lookup_passes;
  reg  [1:0]   lookup_tags;
  reg          lookup_exception;
  reg  [9:0]   need_short;
  reg  [9:0]   need_plain;
  reg  [9:0]   need_long;
  reg          read_pending;

  reg  [WAYS-1:0]    way_hit;
  reg  [22*WAYS-1:0] way_action;

  reg  [WAYS-1:0]    hit_valid;
  reg  [21:0]        selected_action;
  integer            way;

  assign step = advance & ~squash;
  assign frame_start = step & s4_valid & s4_first;
  assign lookup_start = frame_start & ~key_exception;
  assign record_load = step & s6_valid & s6_first;

  // key mask by field
  assign field_mask = {{16{key_mask[7]}}, {8{key_mask[6]}}, {2{key_mask[5]}}, {12{key_mask[4]}}, {12{key_mask[3]}}, {48{key_mask[2]}}, key_mask[1], {6{key_mask[0]}}};
  assign masked_key = key & field_mask;
  assign key_bytes = {7'b0, masked_key};

  // recirculation beats for the three edited lengths
  assign length_short = (key_length > 14'd4) ? (key_length - 14'd4) : 14'd0;
  assign length_long = {1'b0, key_length} + 15'd4;
  assign beats_short = {1'b0, length_short[13:5]} + {9'b0, |length_short[4:0]};
  assign beats_plain = {1'b0, key_length[13:5]} + {9'b0, |key_length[4:0]};
  assign beats_long = length_long[14:5] + {9'b0, |length_long[4:0]};

  // subtables
  genvar table_index;
  genvar byte_index;
  generate
    for (table_index = 0; table_index < SUBTABLES; table_index = table_index + 1) begin : subtable
      wire [111:0] rotated;
      wire [7:0]   hash;
      wire [7:0]   address;
      wire         enable;
      wire [255:0] bucket;
      wire [127:0] entry_low;
      wire [127:0] entry_high;

      for (byte_index = 0; byte_index < 14; byte_index = byte_index + 1) begin : key_byte
        localparam integer ROTATE = (byte_index * table_index) % 8;
        wire [7:0] plain;
        assign plain = key_bytes[8*byte_index+7:8*byte_index];
        if (ROTATE == 0) begin : straight
          assign rotated[8*byte_index+7:8*byte_index] = plain;
        end else begin : turned
          assign rotated[8*byte_index+7:8*byte_index] = {plain[7-ROTATE:0], plain[7:8-ROTATE]};
        end
      end

      assign hash = rotated[7:0] ^ rotated[15:8] ^ rotated[23:16] ^ rotated[31:24] ^ rotated[39:32] ^ rotated[47:40] ^ rotated[55:48] ^ rotated[63:56] ^ rotated[71:64] ^ rotated[79:72] ^ rotated[87:80] ^ rotated[95:88] ^ rotated[103:96] ^ rotated[111:104];

      assign address = table_write[table_index] ? table_address : hash;
      assign enable = lookup_start | table_write[table_index];

      esw_sram_256x256 u_table (
        .clk        (clk),
        .enable     (enable),
        .write      (table_write[table_index]),
        .address    (address),
        .write_data (table_data),
        .read_data  (bucket)
      );

      // way compares
      assign entry_low = bucket[127:0];
      assign entry_high = bucket[255:128];
      assign way_match[2*table_index] = entry_low[105] & (entry_low[104:0] == lookup_key);
      assign way_match[2*table_index+1] = entry_high[105] & (entry_high[104:0] == lookup_key);
      assign way_entry_action[44*table_index+21:44*table_index] = entry_low[127:106];
      assign way_entry_action[44*table_index+43:44*table_index+22] = entry_high[127:106];
    end
  endgenerate

  // e5 frame capture
  esw_clock_gate u_e5_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (e5_clock)
  );

  always @(posedge e5_clock) begin
    lookup_key <= masked_key;
    lookup_function <= key[5:0];
    lookup_origin <= key[6];
    lookup_length <= key_length;
    lookup_passes <= key_passes;
    lookup_tags <= key_tags;
    need_short <= beats_short;
    need_plain <= beats_plain;
    need_long <= beats_long;
  end

  // exception frames skip the read and take the default
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      lookup_exception <= 1'b0;
    end else begin
      read_pending <= lookup_start;
      if (frame_start)
        lookup_exception <= key_exception;
    end
  end

  // read data are valid for one cycle only, so the compare is captured on the cycle after every read, stall or not
  esw_clock_gate u_e6_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (e6_clock)
  );

  always @(posedge e6_clock) begin
    way_hit <= way_match;
    way_action <= way_entry_action;
  end

  // priority select and miss default
  always @(*) begin
    hit_valid = way_hit & {WAYS{~lookup_exception}};
    selected_action = frame_default_action;
    for (way = WAYS - 1; way >= 0; way = way - 1) begin
      if (hit_valid[way])
        selected_action = way_action[22*way +: 22];
    end
  end

  // A loopback of 32 bytes or less reserves one beat or none at its plain length, and one of
  // 16,349 bytes or more reserves 512 beats when pushed. Either is refused through the
  // descriptor bit, which dispatch reads for loopbacks only.
  assign loop_length_fits = (need_plain > 10'd1) && (need_long < 10'd512);

  // e7 frame record
  esw_clock_gate u_e7_gate (
    .clk         (clk),
    .enable      (record_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (e7_clock)
  );

  always @(posedge e7_clock) begin
    if (!rst_n) begin
      f_function <= 6'd0;
      f_origin <= 1'b0;
      f_length <= 14'd0;
      f_passes <= 2'd0;
      f_tags <= 2'd0;
      f_action <= 22'd0;
      f_config <= 1'b0;
      f_exception <= 1'b0;
      f_exception_function <= 6'd0;
      f_fit <= 3'd0;
      f_desc_free <= 1'b0;
    end else begin
      f_function <= lookup_function;
      f_origin <= lookup_origin;
      f_length <= lookup_length;
      f_passes <= lookup_passes;
      f_tags <= lookup_tags;
      f_action <= selected_action;
      f_config <= frame_config;
      f_exception <= lookup_exception;
      f_exception_function <= frame_exception_function;
      f_fit[0] <= need_short <= free_beats;
      f_fit[1] <= need_plain <= free_beats;
      f_fit[2] <= need_long <= free_beats;
      f_desc_free <= desc_free && loop_length_fits;
    end
  end

endmodule
