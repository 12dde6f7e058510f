module esw_recirc (
  input          clk,
  input          rst_n,
  input          scan_en,
  output [9:0]   free_beats,
  output         desc_free,
  input          reserve_valid,
  input  [9:0]   reserve_beats,
  input          wr_valid,
  input  [255:0] wr_data,
  input  [31:0]  wr_keep,
  input          wr_last,
  input          wr_first,
  input  [5:0]   wr_function,
  input          wr_origin,
  input  [1:0]   wr_passes,
  input  [13:0]  wr_length,
  output         frame_ready,
  output         rd_valid,
  input          rd_ready,
  output [255:0] rd_data,
  output [31:0]  rd_keep,
  output         rd_last,
  output [5:0]   rd_function,
  output         rd_origin,
  output [1:0]   rd_passes,
  output [13:0]  rd_length,
  output         rd_overrun
);

  localparam DESCRIPTOR_WIDTH = 39;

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

  // memories are written when set and read when clear
  reg write_slot;

  always @(posedge clk) begin
    if (!rst_n)
      write_slot <= 1'b0;
    else
      write_slot <= ~write_slot;
  end

  // reservation and drop of excess beats
  reg  [9:0] pending_reservation;
  reg  [9:0] remaining;
  reg  [9:0] kept_count;
  reg        overrun;
  reg  [8:0] write_pointer;

  wire [9:0] allowance = wr_first ? pending_reservation : remaining;
  wire       keep_beat = wr_valid & (allowance != 10'd0);
  wire [9:0] remaining_next = allowance - {9'd0, keep_beat};
  wire [9:0] kept_base = wr_first ? 10'd0 : kept_count;
  wire [9:0] kept_next = kept_base + {9'd0, keep_beat};
  wire       overrun_next = (overrun & ~wr_first) | (wr_valid & ~keep_beat);

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_reservation <= 10'd0;
      remaining <= 10'd0;
      kept_count <= 10'd0;
      overrun <= 1'b0;
      write_pointer <= 9'd0;
    end else begin
      if (reserve_valid)
        pending_reservation <= reserve_beats;
      if (wr_valid) begin
        remaining <= remaining_next;
        kept_count <= kept_next;
        overrun <= overrun_next;
      end
      if (keep_beat)
        write_pointer <= write_pointer + 9'd1;
    end
  end

  // attributes of the frame being written
  wire       attribute_clk;
  reg  [5:0] frame_function;
  reg        frame_origin;
  reg  [1:0] frame_passes;
  reg [13:0] frame_length;

  esw_clock_gate u_attribute_gate (
    .clk         (clk),
    .enable      (wr_valid & wr_first),
    .test_enable (scan_en),
    .gated_clk   (attribute_clk)
  );

  always @(posedge attribute_clk) begin
    frame_function <= wr_function;
    frame_origin <= wr_origin;
    frame_passes <= wr_passes;
    frame_length <= wr_length;
  end

  // frame end, applied one cycle later once the last beat is in its memory
  reg       end_valid;
  reg [9:0] end_beats;
  reg [4:0] end_index;
  reg       end_overrun;
  reg [9:0] end_slack;

  wire end_clk;

  esw_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (wr_valid & wr_last),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      end_valid <= 1'b0;
    else
      end_valid <= wr_valid & wr_last;
  end

  always @(posedge end_clk) begin
    end_beats <= kept_next;
    end_index <= keep_beat ? last_byte(wr_keep) : 5'd31;
    end_overrun <= overrun_next;
    end_slack <= remaining_next;
  end

  wire end_stored = end_valid & (end_beats != 10'd0);
  wire end_empty = end_valid & (end_beats == 10'd0);

  // write holding register of each memory
  reg  [1:0]   hold_valid;
  wire [1:0]   hold_load;
  wire [511:0] hold_data;
  wire [15:0]  hold_address;

  assign hold_load[0] = keep_beat & ~write_pointer[0];
  assign hold_load[1] = keep_beat & write_pointer[0];

  always @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 2'b00;
    else
      hold_valid <= hold_load | (hold_valid & {2{~write_slot}});
  end

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : hold
      wire          hold_clk;
      reg   [255:0] data;
      reg   [7:0]   address;

      esw_clock_gate u_gate (
        .clk         (clk),
        .enable      (hold_load[bank]),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      always @(posedge hold_clk) begin
        data <= wr_data;
        address <= write_pointer[8:1];
      end

      assign hold_data[bank*256 +: 256] = data;
      assign hold_address[bank*8 +: 8] = address;
    end
  endgenerate

  // fetch of stored beats, two at a time in read slots
  reg  [8:0] fetch_pointer;
  reg  [9:0] stored_count;
  reg  [2:0] buffered;

  wire [2:0] room = 3'd4 - buffered;
  wire       fetch_one = ~write_slot & (stored_count != 10'd0) & (room != 3'd0);
  wire       fetch_two = ~write_slot & (stored_count[9:1] != 9'd0) & (room[2:1] != 2'd0);
  wire [1:0] fetch_count = {1'b0, fetch_one} + {1'b0, fetch_two};
  wire [7:0] fetch_row_next = fetch_pointer[8:1] + 8'd1;

  wire [1:0]  read_bank;
  wire [15:0] read_address;

  assign read_bank[0] = fetch_pointer[0] ? fetch_two : fetch_one;
  assign read_bank[1] = fetch_pointer[0] ? fetch_one : fetch_two;
  assign read_address[7:0] = fetch_pointer[0] ? fetch_row_next : fetch_pointer[8:1];
  assign read_address[15:8] = fetch_pointer[8:1];

  // buffer slot of each fetched beat
  reg [1:0] capture_valid;
  reg [1:0] capture_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_pointer <= 9'd0;
      stored_count <= 10'd0;
      capture_valid <= 2'b00;
      capture_slot <= 2'b00;
    end else begin
      fetch_pointer <= fetch_pointer + {7'd0, fetch_count};
      stored_count <= stored_count - {8'd0, fetch_count} + (end_stored ? end_beats : 10'd0);
      capture_valid <= read_bank;
      capture_slot[0] <= fetch_pointer[1] ^ fetch_pointer[0];
      capture_slot[1] <= fetch_pointer[1];
    end
  end

  // memories
  wire [511:0] read_data;

  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : memory
      esw_sram_256x256 u_sram (
        .clk        (clk),
        .enable     (write_slot ? hold_valid[bank] : read_bank[bank]),
        .write      (write_slot),
        .address    (write_slot ? hold_address[bank*8 +: 8] : read_address[bank*8 +: 8]),
        .write_data (hold_data[bank*256 +: 256]),
        .read_data  (read_data[bank*256 +: 256])
      );
    end
  endgenerate

  // output buffer of four beats, indexed by stream position
  wire [1023:0] buffer_data;

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : buffer
      localparam BANK = entry % 2;
      localparam SLOT = entry / 2;
      wire        entry_clk;
      reg [255:0] data;

      esw_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture_valid[BANK] & (capture_slot[BANK] == SLOT[0])),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        data <= read_data[BANK*256 +: 256];

      assign buffer_data[entry*256 +: 256] = data;
    end
  endgenerate

  // descriptor queue of stored frames
  reg  [5:0] queue_write;
  reg  [5:0] queue_read;
  wire [DESCRIPTOR_WIDTH*32-1:0] descriptor_data;
  wire [DESCRIPTOR_WIDTH-1:0]    descriptor_new;

  assign descriptor_new = {frame_function, frame_origin, frame_passes, frame_length, end_beats, end_index, end_overrun};

  genvar word;
  generate
    for (word = 0; word < 32; word = word + 1) begin : descriptor
      wire                        word_clk;
      reg  [DESCRIPTOR_WIDTH-1:0] data;

      esw_clock_gate u_gate (
        .clk         (clk),
        .enable      (end_stored & (queue_write[4:0] == word)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk)
        data <= descriptor_new;

      assign descriptor_data[word*DESCRIPTOR_WIDTH +: DESCRIPTOR_WIDTH] = data;
    end
  endgenerate

  wire [DESCRIPTOR_WIDTH-1:0] descriptor_head = descriptor_data[queue_read[4:0]*DESCRIPTOR_WIDTH +: DESCRIPTOR_WIDTH];

  // frame at the read port
  reg        head_valid;
  reg        in_frame;
  reg  [9:0] out_left;
  reg        out_last;
  reg  [1:0] out_pointer;

  wire consumed = rd_valid & rd_ready;
  wire last_taken = consumed & out_last;
  wire queue_nonempty = queue_read != queue_write;
  wire head_load = queue_nonempty & (~head_valid | last_taken);

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 6'd0;
      queue_read <= 6'd0;
      head_valid <= 1'b0;
      in_frame <= 1'b0;
      out_left <= 10'd0;
      out_last <= 1'b0;
      out_pointer <= 2'd0;
      buffered <= 3'd0;
    end else begin
      if (end_stored)
        queue_write <= queue_write + 6'd1;
      if (head_load)
        queue_read <= queue_read + 6'd1;
      head_valid <= head_load | (head_valid & ~last_taken);
      if (consumed)
        in_frame <= ~out_last;
      if (head_load) begin
        out_left <= descriptor_head[15:6];
        out_last <= descriptor_head[15:6] == 10'd1;
      end else if (consumed) begin
        out_left <= out_left - 10'd1;
        out_last <= out_left == 10'd2;
      end
      if (consumed)
        out_pointer <= out_pointer + 2'd1;
      buffered <= buffered + {2'd0, capture_valid[0]} + {2'd0, capture_valid[1]} - {2'd0, consumed};
    end
  end

  wire       head_clk;
  reg  [5:0] head_function;
  reg        head_origin;
  reg  [1:0] head_passes;
  reg [13:0] head_length;
  reg [31:0] head_keep;
  reg        head_overrun;
  reg  [9:0] head_slack;

  // The reservation is the frame's stored length in whole beats, so the part that the
  // frame left unused follows from its descriptor.
  wire [9:0] head_reserved = {1'b0, descriptor_head[29:21]} + {9'd0, descriptor_head[20:16] != 5'd0};

  esw_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    head_function <= descriptor_head[38:33];
    head_origin <= descriptor_head[32];
    head_passes <= descriptor_head[31:30];
    head_length <= descriptor_head[29:16];
    head_keep <= {32{1'b1}} >> (5'd31 - descriptor_head[5:1]);
    head_overrun <= descriptor_head[0];
    head_slack <= head_reserved - descriptor_head[15:6];
  end

  // a frame may start once its second beat is buffered or arrives at the next edge
  wire second_beat = (buffered[2:1] != 2'd0) | ((buffered == 3'd1) & (out_last | (capture_valid != 2'b00)));

  assign frame_ready = head_valid & ~in_frame & second_beat;
  assign rd_valid = in_frame ? (buffered != 3'd0) : frame_ready;
  assign rd_data = buffer_data[out_pointer*256 +: 256];
  assign rd_keep = out_last ? head_keep : {32{1'b1}};
  assign rd_last = out_last;
  assign rd_function = head_function;
  assign rd_origin = head_origin;
  assign rd_passes = head_passes;
  assign rd_length = head_length;
  assign rd_overrun = head_overrun;

  // space and descriptor accounting
  reg  [9:0] free_count;
  reg  [5:0] descriptor_count;
  reg        descriptor_free;

  // The part of a reservation that the frame left unused is freed with its last beat read,
  // or at once for a frame that stored nothing.
  wire [9:0] slack_freed = (end_empty ? end_slack : 10'd0) + (last_taken ? head_slack : 10'd0);
  wire [9:0] free_next = free_count - (reserve_valid ? reserve_beats : 10'd0) + {9'd0, consumed} + slack_freed;
  wire [5:0] descriptor_next = descriptor_count + {5'd0, reserve_valid} - {5'd0, last_taken} - {5'd0, end_empty};

  always @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 10'd512;
      descriptor_count <= 6'd0;
      descriptor_free <= 1'b1;
    end else begin
      free_count <= free_next;
      descriptor_count <= descriptor_next;
      descriptor_free <= descriptor_next[5] == 1'b0;
    end
  end

  assign free_beats = free_count;
  assign desc_free = descriptor_free;

endmodule
