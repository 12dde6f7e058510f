module esw #(
  // flow-table subtables of 512 entries each: the level's design file may set ESW_SUBTABLES
  parameter SUBTABLES =
`ifdef ESW_SUBTABLES
    `ESW_SUBTABLES
`else
    2
`endif
) (
  input          core_clk,
  input          core_rst_n,
  input          mac_clk,
  input          mac_rst_n,
  input          in_tvalid,
  output         in_tready,
  input  [255:0] in_tdata,
  input  [31:0]  in_tkeep,
  input          in_tlast,
  input  [21:0]  in_tuser,
  output         host_tvalid,
  input          host_tready,
  output [255:0] host_tdata,
  output [31:0]  host_tkeep,
  output         host_tlast,
  output [8:0]   host_tuser,
  output         up_tvalid,
  input          up_tready,
  output [255:0] up_tdata,
  output [31:0]  up_tkeep,
  output         up_tlast,
  output [0:0]   up_tuser,
  input          scan_en,
  // scan_in is used only once the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [15:0]  scan_out
);

  wire                 core_reset_n;
  wire                 mac_reset_n;
  wire                 advance;
  wire                 flow;

  wire                 ingress_valid;
  wire [255:0]         ingress_data;
  wire [31:0]          ingress_keep;
  wire                 ingress_last;
  wire [20:0]          ingress_user;
  wire                 ingress_take;

  wire                 s1_valid;
  wire                 s1_first;
  wire                 s1_last;
  wire [1:0]           s1_index;
  wire [255:0]         s1_data;
  wire [31:0]          s1_keep;
  wire [5:0]           s1_function;
  wire                 s1_origin;
  wire [13:0]          s1_length;
  wire [1:0]           s1_passes;
  wire                 s1_exception;

  wire                 squash;
  wire [104:0]         key;
  wire [1:0]           key_tags;
  wire [13:0]          key_length;
  wire [1:0]           key_passes;
  wire                 key_exception;
  wire                 key_config_type;

  wire                 clearing;
  wire [7:0]           key_mask;
  wire [SUBTABLES-1:0] table_write;
  wire [7:0]           table_address;
  wire [255:0]         table_data;
  wire                 frame_config;
  wire [21:0]          frame_default_action;
  wire [5:0]           frame_exception_function;

  wire                 s3_valid;
  wire                 s3_first;
  wire                 s4_valid;
  wire                 s4_first;
  wire [255:0]         s4_data;
  wire [31:0]          s4_keep;
  wire                 s6_valid;
  wire                 s6_first;
  wire                 s6_last;
  // the editor looks only at the low five byte enables of stage 6
  // verilator lint_off UNUSEDSIGNAL
  wire [31:0]          s6_keep;
  // verilator lint_on UNUSEDSIGNAL
  wire                 s7_valid;
  wire                 s7_first;
  wire                 s7_last;
  wire [255:0]         s7_data;
  wire [31:0]          s7_keep;

  wire [5:0]           f_function;
  wire                 f_origin;
  wire [13:0]          f_length;
  wire [1:0]           f_passes;
  wire [1:0]           f_tags;
  wire [21:0]          f_action;
  wire                 f_config;
  wire                 f_exception;
  wire [5:0]           f_exception_function;
  wire [2:0]           f_fit;
  wire                 f_desc_free;

  wire                 frame_push;
  wire                 frame_pop;
  wire                 frame_rewrite;
  wire                 frame_completion;
  wire                 hold_next;
  wire                 e8_valid;
  wire                 e8_first;
  wire                 e8_last;
  wire [255:0]         e8_data;
  wire [31:0]          e8_keep;

  wire                 host_valid;
  wire [255:0]         host_data;
  wire [31:0]          host_keep;
  wire                 host_last;
  wire [7:0]           host_user;
  wire                 host_ready_next;

  wire                 uplink_valid;
  wire [255:0]         uplink_data;
  wire [31:0]          uplink_keep;
  wire                 uplink_last;
  wire                 uplink_almost_full;
  wire [15:0]          discard_count;

  wire [9:0]           free_beats;
  wire                 desc_free;
  wire                 reserve_valid;
  wire [9:0]           reserve_beats;
  wire                 recirc_valid;
  wire [255:0]         recirc_data;
  wire [31:0]          recirc_keep;
  wire                 recirc_last;
  wire                 recirc_first;
  wire [5:0]           recirc_function;
  wire                 recirc_origin;
  wire [1:0]           recirc_passes;
  wire [13:0]          recirc_length;
  wire                 frame_ready;
  wire                 rd_valid;
  wire                 rd_ready;
  wire [255:0]         rd_data;
  wire [31:0]          rd_keep;
  wire                 rd_last;
  wire [5:0]           rd_function;
  wire                 rd_origin;
  wire [1:0]           rd_passes;
  wire [13:0]          rd_length;
  wire                 rd_overrun;

  // scan chains are stitched in the layout flow
  assign scan_out = 16'd0;

  // resets
  esw_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  esw_reset_sync u_mac_reset (
    .clk       (mac_clk),
    .rst_n_in  (mac_rst_n),
    .rst_n_out (mac_reset_n)
  );

  // ingress and arbiter
  esw_ingress u_ingress (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .clearing      (clearing),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .in_tdata      (in_tdata),
    .in_tkeep      (in_tkeep),
    .in_tlast      (in_tlast),
    .in_tuser      (in_tuser),
    .ingress_valid (ingress_valid),
    .ingress_data  (ingress_data),
    .ingress_keep  (ingress_keep),
    .ingress_last  (ingress_last),
    .ingress_user  (ingress_user),
    .ingress_take  (ingress_take)
  );

  esw_arbiter u_arbiter (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .ingress_valid (ingress_valid),
    .ingress_data  (ingress_data),
    .ingress_keep  (ingress_keep),
    .ingress_last  (ingress_last),
    .ingress_user  (ingress_user),
    .ingress_take  (ingress_take),
    .frame_ready   (frame_ready),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_keep       (rd_keep),
    .rd_last       (rd_last),
    .rd_function   (rd_function),
    .rd_origin     (rd_origin),
    .rd_passes     (rd_passes),
    .rd_length     (rd_length),
    .rd_overrun    (rd_overrun),
    .s1_valid      (s1_valid),
    .s1_first      (s1_first),
    .s1_last       (s1_last),
    .s1_index      (s1_index),
    .s1_data       (s1_data),
    .s1_keep       (s1_keep),
    .s1_function   (s1_function),
    .s1_origin     (s1_origin),
    .s1_length     (s1_length),
    .s1_passes     (s1_passes),
    .s1_exception  (s1_exception)
  );

  // parser, configuration and lookup
  esw_parser u_parser (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .s1_valid        (s1_valid),
    .s1_first        (s1_first),
    .s1_last         (s1_last),
    .s1_index        (s1_index),
    .s1_data         (s1_data),
    .s1_keep         (s1_keep),
    .s1_function     (s1_function),
    .s1_origin       (s1_origin),
    .s1_length       (s1_length),
    .s1_passes       (s1_passes),
    .s1_exception    (s1_exception),
    .s3_valid        (s3_valid),
    .s3_first        (s3_first),
    .squash          (squash),
    .key             (key),
    .key_tags        (key_tags),
    .key_length      (key_length),
    .key_passes      (key_passes),
    .key_exception   (key_exception),
    .key_config_type (key_config_type)
  );

  esw_config #(
    .SUBTABLES (SUBTABLES)
  ) u_config (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .scan_en                  (scan_en),
    .advance                  (advance),
    .squash                   (squash),
    .s4_valid                 (s4_valid),
    .s4_first                 (s4_first),
    .s4_data                  (s4_data),
    .s4_keep                  (s4_keep),
    .key_function             (key[5:0]),
    .key_origin               (key[6]),
    .key_config_type          (key_config_type),
    .clearing                 (clearing),
    .key_mask                 (key_mask),
    .table_write              (table_write),
    .table_address            (table_address),
    .table_data               (table_data),
    .frame_config             (frame_config),
    .frame_default_action     (frame_default_action),
    .frame_exception_function (frame_exception_function)
  );

  esw_lookup #(
    .SUBTABLES (SUBTABLES)
  ) u_lookup (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .scan_en                  (scan_en),
    .advance                  (advance),
    .squash                   (squash),
    .s4_valid                 (s4_valid),
    .s4_first                 (s4_first),
    .s6_valid                 (s6_valid),
    .s6_first                 (s6_first),
    .key                      (key),
    .key_tags                 (key_tags),
    .key_length               (key_length),
    .key_passes               (key_passes),
    .key_exception            (key_exception),
    .key_mask                 (key_mask),
    .table_write              (table_write),
    .table_address            (table_address),
    .table_data               (table_data),
    .frame_config             (frame_config),
    .frame_default_action     (frame_default_action),
    .frame_exception_function (frame_exception_function),
    .free_beats               (free_beats),
    .desc_free                (desc_free),
    .f_function               (f_function),
    .f_origin                 (f_origin),
    .f_length                 (f_length),
    .f_passes                 (f_passes),
    .f_tags                   (f_tags),
    .f_action                 (f_action),
    .f_config                 (f_config),
    .f_exception              (f_exception),
    .f_exception_function     (f_exception_function),
    .f_fit                    (f_fit),
    .f_desc_free              (f_desc_free)
  );

  // beats wait here while the lookup runs
  esw_delay_line u_delay_line (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .scan_en  (scan_en),
    .advance  (advance),
    .squash   (squash),
    .s1_valid (s1_valid),
    .s1_first (s1_first),
    .s1_last  (s1_last),
    .s1_data  (s1_data),
    .s1_keep  (s1_keep),
    .s3_valid (s3_valid),
    .s3_first (s3_first),
    .s4_valid (s4_valid),
    .s4_first (s4_first),
    .s4_data  (s4_data),
    .s4_keep  (s4_keep),
    .s6_valid (s6_valid),
    .s6_first (s6_first),
    .s6_last  (s6_last),
    .s6_keep  (s6_keep),
    .s7_valid (s7_valid),
    .s7_first (s7_first),
    .s7_last  (s7_last),
    .s7_data  (s7_data),
    .s7_keep  (s7_keep)
  );

  // editor and dispatch
  esw_editor u_editor (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .flow             (flow),
    .squash           (squash),
    .s4_head          (s4_data[31:0]),
    .s6_valid         (s6_valid),
    .s6_first         (s6_first),
    .s6_last          (s6_last),
    .s6_keep          (s6_keep[4:0]),
    .s7_valid         (s7_valid),
    .s7_first         (s7_first),
    .s7_last          (s7_last),
    .s7_data          (s7_data),
    .s7_keep          (s7_keep),
    .frame_push       (frame_push),
    .frame_pop        (frame_pop),
    .frame_rewrite    (frame_rewrite),
    .frame_completion (frame_completion),
    .vlan_operation   (f_action[9:8]),
    .vlan_id          (f_action[21:10]),
    .discard_count    (discard_count),
    .hold_next        (hold_next),
    .e8_valid         (e8_valid),
    .e8_first         (e8_first),
    .e8_last          (e8_last),
    .e8_data          (e8_data),
    .e8_keep          (e8_keep)
  );

  esw_dispatch u_dispatch (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .host_ready_next      (host_ready_next),
    .uplink_almost_full   (uplink_almost_full),
    .hold_next            (hold_next),
    .advance              (advance),
    .flow                 (flow),
    .s7_valid             (s7_valid),
    .s7_first             (s7_first),
    .f_function           (f_function),
    .f_origin             (f_origin),
    .f_length             (f_length),
    .f_passes             (f_passes),
    .f_tags               (f_tags),
    .f_action             (f_action[9:0]),
    .f_config             (f_config),
    .f_exception          (f_exception),
    .f_exception_function (f_exception_function),
    .f_fit                (f_fit),
    .f_desc_free          (f_desc_free),
    .frame_push           (frame_push),
    .frame_pop            (frame_pop),
    .frame_rewrite        (frame_rewrite),
    .frame_completion     (frame_completion),
    .e8_valid             (e8_valid),
    .e8_first             (e8_first),
    .e8_last              (e8_last),
    .e8_data              (e8_data),
    .e8_keep              (e8_keep),
    .host_valid           (host_valid),
    .host_data            (host_data),
    .host_keep            (host_keep),
    .host_last            (host_last),
    .host_user            (host_user),
    .uplink_valid         (uplink_valid),
    .uplink_data          (uplink_data),
    .uplink_keep          (uplink_keep),
    .uplink_last          (uplink_last),
    .reserve_valid        (reserve_valid),
    .reserve_beats        (reserve_beats),
    .recirc_valid         (recirc_valid),
    .recirc_data          (recirc_data),
    .recirc_keep          (recirc_keep),
    .recirc_last          (recirc_last),
    .recirc_first         (recirc_first),
    .recirc_function      (recirc_function),
    .recirc_origin        (recirc_origin),
    .recirc_passes        (recirc_passes),
    .recirc_length        (recirc_length)
  );

  // recirculation buffer
  esw_recirc u_recirc (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .free_beats    (free_beats),
    .desc_free     (desc_free),
    .reserve_valid (reserve_valid),
    .reserve_beats (reserve_beats),
    .wr_valid      (recirc_valid),
    .wr_data       (recirc_data),
    .wr_keep       (recirc_keep),
    .wr_last       (recirc_last),
    .wr_first      (recirc_first),
    .wr_function   (recirc_function),
    .wr_origin     (recirc_origin),
    .wr_passes     (recirc_passes),
    .wr_length     (recirc_length),
    .frame_ready   (frame_ready),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_keep       (rd_keep),
    .rd_last       (rd_last),
    .rd_function   (rd_function),
    .rd_origin     (rd_origin),
    .rd_passes     (rd_passes),
    .rd_length     (rd_length),
    .rd_overrun    (rd_overrun)
  );

  // egress
  esw_host_egress u_host_egress (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .port_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (host_valid),
    .in_data     (host_data),
    .in_keep     (host_keep),
    .in_last     (host_last),
    .in_user     (host_user),
    .ready_next  (host_ready_next),
    .host_tvalid (host_tvalid),
    .host_tready (host_tready),
    .host_tdata  (host_tdata),
    .host_tkeep  (host_tkeep),
    .host_tlast  (host_tlast),
    .host_tuser  (host_tuser)
  );

  esw_uplink_fifo u_uplink_fifo (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .mac_clk        (mac_clk),
    .mac_rst_n      (mac_reset_n),
    .scan_en        (scan_en),
    .wr_valid       (uplink_valid),
    .wr_data        (uplink_data),
    .wr_keep        (uplink_keep),
    .wr_last        (uplink_last),
    .wr_almost_full (uplink_almost_full),
    .discard_count  (discard_count),
    .up_tvalid      (up_tvalid),
    .up_tready      (up_tready),
    .up_tdata       (up_tdata),
    .up_tkeep       (up_tkeep),
    .up_tlast       (up_tlast),
    .up_tuser       (up_tuser[0])
  );

endmodule
