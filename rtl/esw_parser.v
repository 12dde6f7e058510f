module esw_parser (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              advance,
  input              s1_valid,
  input              s1_first,
  input              s1_last,
  input  [1:0]       s1_index,
  input  [255:0]     s1_data,
  input  [31:0]      s1_keep,
  input  [5:0]       s1_function,
  input              s1_origin,
  input  [13:0]      s1_length,
  input  [1:0]       s1_passes,
  input              s1_exception,
  input              s3_valid,
  input              s3_first,
  output             squash,
  output reg [104:0] key,
  output reg [1:0]   key_tags,
  output reg [13:0]  key_length,
  output reg [1:0]   key_passes,
  output reg         key_exception,
  output reg         key_config_type
);

  wire         step;
  wire         header_load;
  wire         key_load;

  wire [7:0]   header_byte [0:31];
  wire         outer_tag;
  wire         inner_tag;
  wire [1:0]   tags;
  wire [11:0]  outer_vlan;
  wire [11:0]  inner_vlan;
  wire         config_type;

  wire [5:0]   case_version;
  wire [23:0]  case_protocol;
  wire [2:0]   case_port_present;
  wire [14:0]  case_port_word;

  reg  [1:0]   version;
  reg  [7:0]   protocol;
  reg          port_present;
  reg  [4:0]   port_word;

  wire [15:0]  port_candidate [0:7];
  wire [15:0]  port_field;
  wire         port_in_frame;
  wire [15:0]  port_value;
  wire         port_capture;
  wire         port_missing;
  wire [15:0]  port_next;

  wire         decode_clock;
  wire         key_clock;

  reg  [5:0]   decode_function;
  reg          decode_origin;
  reg  [13:0]  decode_length;
  reg  [1:0]   decode_passes;
  reg          decode_exception;
  reg  [47:0]  decode_mac;
  reg  [11:0]  decode_outer_vlan;
  reg  [11:0]  decode_inner_vlan;
  reg  [1:0]   decode_tags;
  reg  [1:0]   decode_version;
  reg  [7:0]   decode_protocol;
  reg  [1:0]   decode_port_beat;
  reg  [2:0]   decode_port_word;
  reg          decode_config_type;

  reg          port_wait;
  reg  [15:0]  port;

  // a bubble behind a header that still waits for its port beat is dropped, so the key is complete at e4
  assign squash = port_wait & ~s1_valid;
  assign step = advance & ~squash;
  assign header_load = step & s1_valid & s1_first;
  assign key_load = step & s3_valid & s3_first;

  // beat 0 bytes
  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin : header
      assign header_byte[byte_index] = s1_data[8*byte_index+7:8*byte_index];
    end
  endgenerate

  // vlan tags
  assign outer_tag = ({header_byte[12], header_byte[13]} == 16'h8100) | ({header_byte[12], header_byte[13]} == 16'h88a8);
  assign inner_tag = outer_tag & (({header_byte[16], header_byte[17]} == 16'h8100) | ({header_byte[16], header_byte[17]} == 16'h88a8));
  assign tags = {inner_tag, outer_tag & ~inner_tag};
  assign outer_vlan = outer_tag ? {header_byte[14][3:0], header_byte[15]} : 12'hfff;
  assign inner_vlan = inner_tag ? {header_byte[18][3:0], header_byte[19]} : 12'hfff;
  assign config_type = ({header_byte[12], header_byte[13]} == 16'h88b5);

  // ip header for each tag count, selected once the count is known
  genvar tag_count;
  generate
    for (tag_count = 0; tag_count < 3; tag_count = tag_count + 1) begin : tag_case
      localparam [4:0] IPV4_WORD = 4 + tag_count;
      localparam [4:0] IPV6_WORD = 14 + tag_count;
      wire [15:0] ether_type;
      wire        ipv4;
      wire        ipv6;
      wire [3:0]  header_length;
      wire        fragment_zero;
      wire [7:0]  protocol_byte;
      wire        transport;

      assign ether_type = {header_byte[12+4*tag_count], header_byte[13+4*tag_count]};
      assign ipv4 = (ether_type == 16'h0800);
      assign ipv6 = (ether_type == 16'h86dd);
      assign header_length = header_byte[14+4*tag_count][3:0];
      assign fragment_zero = ({header_byte[20+4*tag_count][4:0], header_byte[21+4*tag_count]} == 13'd0);
      assign protocol_byte = ipv4 ? header_byte[23+4*tag_count] : header_byte[20+4*tag_count];
      assign transport = (protocol_byte == 8'd6) | (protocol_byte == 8'd17);

      assign case_version[2*tag_count+1:2*tag_count] = {ipv6, ipv4};
      assign case_protocol[8*tag_count+7:8*tag_count] = (ipv4 | ipv6) ? protocol_byte : 8'd0;
      assign case_port_present[tag_count] = transport & (ipv6 | (ipv4 & fragment_zero & (header_length >= 4'd5)));
      assign case_port_word[5*tag_count+4:5*tag_count] = ipv4 ? (IPV4_WORD + {1'b0, header_length}) : IPV6_WORD;
    end
  endgenerate

  always @(*) begin
    case (tags)
      2'd1: begin
        version = case_version[3:2];
        protocol = case_protocol[15:8];
        port_present = case_port_present[1];
        port_word = case_port_word[9:5];
      end
      2'd2: begin
        version = case_version[5:4];
        protocol = case_protocol[23:16];
        port_present = case_port_present[2];
        port_word = case_port_word[14:10];
      end
      default: begin
        version = case_version[1:0];
        protocol = case_protocol[7:0];
        port_present = case_port_present[0];
        port_word = case_port_word[4:0];
      end
    endcase
  end

  // e2 header register
  esw_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (decode_clock)
  );

  always @(posedge decode_clock) begin
    decode_function <= s1_function;
    decode_origin <= s1_origin;
    decode_length <= s1_length;
    decode_passes <= s1_passes;
    decode_exception <= s1_exception;
    decode_mac <= s1_data[47:0];
    decode_outer_vlan <= outer_vlan;
    decode_inner_vlan <= inner_vlan;
    decode_tags <= tags;
    decode_version <= version;
    decode_protocol <= protocol;
    decode_port_beat <= port_word[4:3];
    decode_port_word <= port_word[2:0];
    decode_config_type <= config_type;
  end

  // l4 port, on a 4-byte boundary of beat 1 or 2
  genvar word_index;
  generate
    for (word_index = 0; word_index < 8; word_index = word_index + 1) begin : port_word_select
      assign port_candidate[word_index] = {s1_data[32*word_index+7:32*word_index], s1_data[32*word_index+15:32*word_index+8]};
    end
  endgenerate

  assign port_field = port_candidate[decode_port_word];
  assign port_in_frame = s1_keep[{decode_port_word, 2'b01}];
  assign port_value = port_in_frame ? port_field : 16'd0;
  assign port_capture = step & port_wait & s1_valid & (s1_index == decode_port_beat);
  assign port_missing = step & port_wait & s1_valid & s1_last & (s1_index != decode_port_beat);
  assign port_next = port_capture ? port_value : port;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_wait <= 1'b0;
    end else if (header_load) begin
      port_wait <= port_present & ~s1_last;
    end else if (port_capture | port_missing) begin
      port_wait <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (header_load)
      port <= 16'd0;
    else if (port_capture)
      port <= port_value;
  end

  // e4 key register
  esw_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_load),
    .test_enable (scan_en),
    .gated_clk   (key_clock)
  );

  always @(posedge key_clock) begin
    key <= {port_next, decode_protocol, decode_version, decode_inner_vlan, decode_outer_vlan, decode_mac[7:0], decode_mac[15:8], decode_mac[23:16], decode_mac[31:24], decode_mac[39:32], decode_mac[47:40], decode_origin, decode_function};
    key_tags <= decode_tags;
    key_length <= decode_length;
    key_passes <= decode_passes;
    key_exception <= decode_exception;
    key_config_type <= decode_config_type;
  end

endmodule
