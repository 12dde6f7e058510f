module esw_uplink_fifo (
  input          core_clk,
  input          core_rst_n,
  input          mac_clk,
  input          mac_rst_n,
  input          scan_en,
  input          wr_valid,
  input  [255:0] wr_data,
  input  [31:0]  wr_keep,
  input          wr_last,
  output         wr_almost_full,
  output [15:0]  discard_count,
  output         up_tvalid,
  input          up_tready,
  output [255:0] up_tdata,
  output [31:0]  up_tkeep,
  output         up_tlast,
  output         up_tuser
);

  // almost_full reaches the pipeline's advance through a register, so one more beat can follow it
  localparam ALMOST_FULL = 7'd60;

  function [4:0] last_byte;
    input [31:0] keep;
    integer i;
    begin
      last_byte = 5'd0;
      for (i = 1; i < 32; i = i + 1)
        if (keep[i])
          last_byte = i[4:0];
    end
  endfunction

  function [6:0] gray;
    input [6:0] binary;
    begin
      gray = binary ^ {1'b0, binary[6:1]};
    end
  endfunction

  function [6:0] binary;
    input [6:0] code;
    integer i;
    begin
      binary[6] = code[6];
      for (i = 5; i >= 0; i = i - 1)
        binary[i] = binary[i+1] ^ code[i];
    end
  endfunction

  // crossings
  reg        core_active;
  reg        request;
  reg  [6:0] write_gray;
  reg        mac_active;
  reg        acknowledge;
  reg  [6:0] read_gray;

  wire       mac_active_core;
  wire       acknowledge_core;
  wire [6:0] read_gray_core;
  wire       core_active_mac;
  wire       request_mac;
  wire [6:0] write_gray_mac;

  esw_sync u_mac_active_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (mac_active),
    .q     (mac_active_core)
  );

  esw_sync u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_core)
  );

  esw_sync #(.WIDTH(7)) u_read_pointer_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  esw_sync u_core_active_sync (
    .clk   (mac_clk),
    .rst_n (1'b1),
    .d     (core_active),
    .q     (core_active_mac)
  );

  esw_sync u_request_sync (
    .clk   (mac_clk),
    .rst_n (mac_rst_n),
    .d     (request),
    .q     (request_mac)
  );

  esw_sync #(.WIDTH(7)) u_write_pointer_sync (
    .clk   (mac_clk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_mac)
  );

  // writer handshake: halt, request, wait for the acknowledgement, settle
  reg halted;
  reg settling;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_active <= 1'b0;
      halted <= 1'b1;
      request <= 1'b0;
      settling <= 1'b0;
    end else begin
      core_active <= 1'b1;
      if (!mac_active_core) begin
        halted <= 1'b1;
        request <= 1'b0;
        settling <= 1'b0;
      end else if (settling) begin
        halted <= 1'b0;
        settling <= 1'b0;
      end else if (request & acknowledge_core) begin
        request <= 1'b0;
        settling <= 1'b1;
      end else if (halted & ~request & ~acknowledge_core) begin
        request <= 1'b1;
      end
    end
  end

  // frames in progress and discards
  reg        mid_frame;
  reg        discarding;
  reg [15:0] discard_total;
  reg        full;
  reg        almost_full;

  wire enter_discard = halted & ~discarding & (mid_frame | wr_valid);
  wire write = wr_valid & ~discarding & ~halted & ~full;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      mid_frame <= 1'b0;
      discarding <= 1'b0;
      discard_total <= 16'd0;
    end else begin
      if (wr_valid)
        mid_frame <= ~wr_last;
      if (wr_valid & wr_last)
        discarding <= 1'b0;
      else if (enter_discard)
        discarding <= 1'b1;
      if (enter_discard & (discard_total != 16'hFFFF))
        discard_total <= discard_total + 16'd1;
    end
  end

  // write pointer, kept through a reset of one domain alone
  reg  [6:0] write_pointer;
  reg  [6:0] read_pointer_core;

  wire [6:0] write_next = write_pointer + {6'd0, write};
  wire [6:0] used_next = write_next - read_pointer_core;

  always @(posedge core_clk) begin
    if (!core_rst_n & !mac_active_core) begin
      write_pointer <= 7'd0;
      write_gray <= 7'd0;
    end else if (core_rst_n) begin
      write_pointer <= write_next;
      write_gray <= gray(write_next);
    end
  end

  always @(posedge core_clk) begin
    read_pointer_core <= binary(read_gray_core);
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      full <= 1'b0;
      almost_full <= 1'b0;
    end else begin
      full <= used_next[6];
      almost_full <= ~halted & (used_next >= ALMOST_FULL);
    end
  end

  assign wr_almost_full = almost_full;
  assign discard_count = discard_total;

  // tdata storage
  wire [6:0]   read_next;
  wire [255:0] read_data;

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : storage
      esw_regfile_64x64 u_regfile (
        .write_clk     (core_clk),
        .write_enable  (write),
        .write_address (write_pointer[5:0]),
        .write_data    (wr_data[part*64 +: 64]),
        .read_clk      (mac_clk),
        .read_enable   (1'b1),
        .read_address  (read_next[5:0]),
        .read_data     (read_data[part*64 +: 64])
      );
    end
  endgenerate

  // tlast and end byte, read on the MAC side only behind the synchronized write pointer
  wire [383:0] end_data;

  genvar word;
  generate
    for (word = 0; word < 64; word = word + 1) begin : ends
      wire      word_clk;
      reg [5:0] data;

      esw_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (write & (write_pointer[5:0] == word)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk)
        data <= {wr_last, last_byte(wr_keep)};

      assign end_data[word*6 +: 6] = data;
    end
  endgenerate

  // reader handshake: stop reading, take the write pointer and acknowledge at once, then send the
  // beats already read and, if a frame is still open, the close beat before any later entry. The
  // acknowledgement waits for no transfer, so up_tready low never keeps the writer halted.
  reg       synced;
  reg       flushing;
  reg       copied;
  reg       closing;
  reg       open_frame;
  reg [6:0] read_pointer;
  reg       out_valid;
  reg       out_last;
  reg       out_user;
  reg       skid_valid;

  wire       drained = ~out_valid & ~skid_valid;
  wire       closed = drained & ~open_frame;
  wire       entry_ready = write_gray_mac != read_gray;
  wire       load = synced & ~flushing & ~closing & ~skid_valid & entry_ready;
  wire       load_close = closing & drained & open_frame;
  wire       copy = flushing;
  wire       transfer = out_valid & up_tready;
  wire       out_load = (~out_valid | up_tready) & (skid_valid | load | load_close);
  wire       skid_load = load & out_valid & ~up_tready;

  assign read_next = copy ? binary(write_gray_mac) : read_pointer + {6'd0, load};

  always @(posedge mac_clk) begin
    if (!mac_rst_n) begin
      mac_active <= 1'b0;
      synced <= 1'b0;
      flushing <= 1'b0;
      copied <= 1'b0;
      closing <= 1'b0;
      acknowledge <= 1'b0;
      open_frame <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      mac_active <= 1'b1;
      if (request_mac & ~acknowledge & ~flushing & ~copied)
        flushing <= 1'b1;
      else if (copy)
        flushing <= 1'b0;
      if (copy)
        synced <= 1'b1;
      copied <= copy;
      closing <= (copy | closing) & ~closed;
      if (copied)
        acknowledge <= 1'b1;
      else if (~request_mac)
        acknowledge <= 1'b0;
      if (transfer)
        open_frame <= ~out_last;
      out_valid <= (out_valid & ~up_tready) | skid_valid | load | load_close;
      skid_valid <= (skid_valid | load) & out_valid & ~up_tready;
    end
  end

  always @(posedge mac_clk) begin
    if (!mac_rst_n & !core_active_mac) begin
      read_pointer <= 7'd0;
      read_gray <= 7'd0;
    end else if (mac_rst_n) begin
      read_pointer <= read_next;
      read_gray <= gray(read_next);
    end
  end

  // output register and skid
  wire [5:0]   end_word = end_data[read_pointer[5:0]*6 +: 6];
  wire [31:0]  incoming_keep = {32{1'b1}} >> (5'd31 - end_word[4:0]);

  wire         out_clk;
  wire         skid_clk;
  reg  [255:0] out_data;
  reg  [31:0]  out_keep;
  reg  [255:0] skid_data;
  reg  [31:0]  skid_keep;
  reg          skid_last;

  esw_clock_gate u_out_gate (
    .clk         (mac_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  esw_clock_gate u_skid_gate (
    .clk         (mac_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= read_data;
    skid_keep <= incoming_keep;
    skid_last <= end_word[5];
  end

  always @(posedge out_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
      out_keep <= skid_keep;
    end else if (load_close) begin
      out_data <= read_data;
      out_keep <= {32{1'b1}};
    end else begin
      out_data <= read_data;
      out_keep <= incoming_keep;
    end
  end

  // tlast and tuser are reset so that no uplink control output is unknown
  always @(posedge mac_clk) begin
    if (!mac_rst_n) begin
      out_last <= 1'b0;
      out_user <= 1'b0;
    end else if (out_load) begin
      out_last <= skid_valid ? skid_last : (load_close | end_word[5]);
      out_user <= ~skid_valid & load_close;
    end
  end

  assign up_tvalid = out_valid & mac_rst_n;
  assign up_tdata = out_data;
  assign up_tkeep = out_keep;
  assign up_tlast = out_last;
  assign up_tuser = out_user;

endmodule
