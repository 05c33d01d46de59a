// ---------------------------------------------------------------------------
// xdb_port.sv  Port partition, ingress and egress of one port
// ---------------------------------------------------------------------------

module xdb_port #(
  parameter int NUM_WINDOWS = xdb_pkg::NUM_WINDOWS
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // South edge
  input  logic                                s_ig_valid,
  input  logic [xdb_pkg::CLASS_W-1:0]         s_ig_class,
  input  logic [xdb_pkg::HDR_W-1:0]           s_ig_hdr,
  input  logic [xdb_pkg::DESC_W-1:0]          s_ig_desc,
  output logic [xdb_pkg::NUM_CLASSES-1:0]     s_ig_credit,
  output logic                                s_eg_valid,
  output logic [xdb_pkg::CLASS_W-1:0]         s_eg_class,
  output logic [xdb_pkg::HDR_W-1:0]           s_eg_hdr,
  output logic [xdb_pkg::DESC_W-1:0]          s_eg_desc,
  input  logic [xdb_pkg::NUM_CLASSES-1:0]     s_eg_credit,
  output logic                                s_bridge_ready,
  input  logic                                s_tl_ready,

  // North edge
  output logic                                n_ig_valid,
  output logic [xdb_pkg::CLASS_W-1:0]         n_ig_class,
  output logic [xdb_pkg::NORTH_W-1:0]         n_ig_hdr,
  input  logic [xdb_pkg::NUM_CLASSES-1:0]     n_ig_credit,
  input  logic                                n_eg_valid,
  input  logic [xdb_pkg::CLASS_W-1:0]         n_eg_class,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [xdb_pkg::NORTH_W-1:0]         n_eg_hdr,
  // verilator lint_on UNUSEDSIGNAL
  output logic [xdb_pkg::NUM_CLASSES-1:0]     n_eg_credit,
  output logic                                n_bridge_ready,
  input  logic                                n_xbar_ready,

  // Spine
  input  logic                                cfg_valid,
  input  logic [xdb_pkg::CFG_TARGET_W-1:0]    cfg_target,
  input  logic [xdb_pkg::CFG_INDEX_W-1:0]     cfg_index,
  input  logic [xdb_pkg::CFG_DATA_W-1:0]      cfg_wdata,
  output logic [xdb_pkg::NUM_EVENTS-1:0]      evt_strobe,
  output logic                                err_valid,
  output logic [4:0]                          err_code,
  output logic [63:0]                         err_hdr,

  // Test
  input  logic                                scan_mode,
  input  logic                                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [xdb_pkg::CHAINS_PER_PORT-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [xdb_pkg::CHAINS_PER_PORT-1:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset and link state
  // ---------------------------------------------------------------------------

  logic reset_n;
  logic south_up;
  logic south_up_last;
  logic north_up;
  logic north_up_last;

  xdb_rst_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (reset_n)
  );

  xdb_link_state u_south_link (
    .clk           (clk),
    .rst_n         (reset_n),
    .partner_ready (s_tl_ready),
    .bridge_ready  (s_bridge_ready),
    .up            (south_up),
    .up_last       (south_up_last)
  );

  xdb_link_state u_north_link (
    .clk           (clk),
    .rst_n         (reset_n),
    .partner_ready (n_xbar_ready),
    .bridge_ready  (n_bridge_ready),
    .up            (north_up),
    .up_last       (north_up_last)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic                          ingress_table_request;
  logic                          egress_table_request;
  logic [75:0]                   table_write;
  logic                          port_enable;
  logic [7:0]                    port_domain;
  logic [23:0]                   timeout_period;
  logic                          release_ingress;
  logic                          release_egress;
  logic [NUM_WINDOWS-1:0][51:0]  window_base;
  logic [NUM_WINDOWS-1:0][51:0]  window_limit;
  logic [NUM_WINDOWS-1:0]        window_enable;
  logic [NUM_WINDOWS-1:0][5:0]   window_shift;

  logic                          ig_launch_table;
  logic [159:0]                  ig_launch_payload;

  xdb_port_ctrl #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_ctrl (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .cfg_valid             (cfg_valid),
    .cfg_target            (cfg_target),
    .cfg_index             (cfg_index),
    .cfg_wdata             (cfg_wdata),
    .ingress_table_request (ingress_table_request),
    .egress_table_request  (egress_table_request),
    .table_write           (table_write),
    .window_write          (ig_launch_table),
    .window_data           (ig_launch_payload[75:0]),
    .port_enable           (port_enable),
    .port_domain           (port_domain),
    .timeout_period        (timeout_period),
    .release_ingress       (release_ingress),
    .release_egress        (release_egress),
    .window_base           (window_base),
    .window_limit          (window_limit),
    .window_enable         (window_enable),
    .window_shift          (window_shift)
  );

  // ---------------------------------------------------------------------------
  // Tag messages and slot requests across the column
  // ---------------------------------------------------------------------------

  logic        ig_message_valid;
  logic        ig_message_free;
  logic [7:0]  ig_message_tag;
  logic        eg_message_valid;
  logic        eg_message_free;
  logic [7:0]  eg_message_tag;

  // Frees from the ingress check go to the egress allocator and back
  logic [1:0]  to_egress_valid;
  logic [1:0]  to_egress_free;
  logic [7:0]  to_egress_tag [2];
  logic [1:0]  to_ingress_valid;
  logic [1:0]  to_ingress_free;
  logic [7:0]  to_ingress_tag [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      to_egress_valid  <= 2'b00;
      to_ingress_valid <= 2'b00;
    end else begin
      to_egress_valid  <= {to_egress_valid[0], ig_message_valid};
      to_ingress_valid <= {to_ingress_valid[0], eg_message_valid};
    end
  end

  always_ff @(posedge clk) begin
    to_egress_free    <= {to_egress_free[0], ig_message_free};
    to_egress_tag[0]  <= ig_message_tag;
    to_egress_tag[1]  <= to_egress_tag[0];
    to_ingress_free   <= {to_ingress_free[0], eg_message_free};
    to_ingress_tag[0] <= eg_message_tag;
    to_ingress_tag[1] <= to_ingress_tag[0];
  end

  // ---------------------------------------------------------------------------
  // Ingress front, south band
  // ---------------------------------------------------------------------------

  logic         ig_launch_header;
  logic [1:0]   ig_launch_class;
  logic         ig_launch_resp;
  logic         ig_launch_np;
  logic [7:0]   ig_launch_tag;
  logic         ig_notice_valid;
  logic [7:0]   ig_notice_tag;
  logic [2:0]   ig_give_back;
  logic         ig_local_free;
  logic [7:0]   ig_local_tag;
  logic         ig_np_after_launch;
  logic [1:0]   north_slot_request;
  logic [2:0]   south_resp_count;

  xdb_front #(
    .PAYLOAD_W (160)
  ) u_ig_front (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .pin_valid       (s_ig_valid),
    .pin_class       (s_ig_class),
    .pin_payload     ({s_ig_hdr, s_ig_desc}),
    .pin_credit      (s_ig_credit),
    .near_up         (south_up),
    .near_up_last    (south_up_last),
    .far_credit      (n_ig_credit),
    .far_up          (north_up),
    .far_up_last     (north_up_last),
    .give_back       (ig_give_back),
    .table_request   (ingress_table_request),
    .table_payload   (table_write),
    .resp_token      (north_slot_request),
    .resp_count      (south_resp_count),
    .np_after_launch (ig_np_after_launch),
    .message_valid   (to_ingress_valid[1]),
    .message_free    (to_ingress_free[1]),
    .message_tag     (to_ingress_tag[1]),
    .local_free      (ig_local_free),
    .local_tag       (ig_local_tag),
    .release_all     (release_ingress),
    .timeout_period  (timeout_period),
    .launch_header   (ig_launch_header),
    .launch_class    (ig_launch_class),
    .launch_payload  (ig_launch_payload),
    .launch_table    (ig_launch_table),
    .launch_resp     (ig_launch_resp),
    .launch_np       (ig_launch_np),
    .launch_tag      (ig_launch_tag),
    .notice_valid    (ig_notice_valid),
    .notice_tag      (ig_notice_tag)
  );

  // ---------------------------------------------------------------------------
  // Ingress lookups, south band
  // ---------------------------------------------------------------------------

  logic         ig_idmap_enable;
  logic         ig_idmap_write;
  logic [7:0]   ig_idmap_address;
  logic [31:0]  ig_idmap_write_data;
  logic [31:0]  ig_idmap_read_data;
  logic         att_enable;
  logic         att_write;
  logic [7:0]   att_address;
  logic [63:0]  att_write_data;
  logic [63:0]  att_read_data;
  logic         eg_tagtab_read;
  logic [6:0]   eg_tagtab_address;
  logic [63:0]  eg_tagtab_read_data;
  logic [6:0]   south_live_index;
  logic         south_live;
  logic         south_live_generation;
  logic [1:0]   south_live_late;
  logic         south_resp_push;
  logic [25:0]  south_resp_data;
  logic         ig_check_fail;
  logic [3:0]   ig_check_code;
  logic [63:0]  ig_check_header;
  logic         ig_traverse_header;
  logic [1:0]   ig_traverse_class;
  logic [191:0] ig_traverse_data;
  logic         ig_traverse_resp;
  logic         ig_traverse_intact;
  logic         ig_traverse_tag_write;
  logic [6:0]   ig_traverse_tag_index;
  logic         eg_traverse_tag_write;
  logic [6:0]   eg_traverse_tag_index;
  logic [35:0]  ig_traverse_tag_entry;
  logic         ig_traverse_notice;
  logic [7:0]   ig_traverse_notice_tag;

  xdb_ig_lookup #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_ig_lookup (
    .clk                 (clk),
    .rst_n               (reset_n),
    .launch_header       (ig_launch_header),
    .launch_class        (ig_launch_class),
    .launch_payload      (ig_launch_payload),
    .launch_table        (ig_launch_table),
    .launch_resp         (ig_launch_resp),
    .launch_np           (ig_launch_np),
    .launch_tag          (ig_launch_tag),
    .notice_valid        (ig_notice_valid),
    .notice_tag          (ig_notice_tag),
    .edge_up             (north_up),
    .edge_up_last        (north_up_last),
    .port_enable         (port_enable),
    .window_base         (window_base),
    .window_limit        (window_limit),
    .window_enable       (window_enable),
    .window_shift        (window_shift),
    .idmap_enable        (ig_idmap_enable),
    .idmap_write         (ig_idmap_write),
    .idmap_address       (ig_idmap_address),
    .idmap_write_data    (ig_idmap_write_data),
    .idmap_read_data     (ig_idmap_read_data),
    .att_enable          (att_enable),
    .att_write           (att_write),
    .att_address         (att_address),
    .att_write_data      (att_write_data),
    .att_read_data       (att_read_data),
    .tagtab_read         (eg_tagtab_read),
    .tagtab_address      (eg_tagtab_address),
    .tagtab_read_data    (eg_tagtab_read_data),
    .tagtab_write        (eg_traverse_tag_write),
    .tagtab_write_index  (eg_traverse_tag_index),
    .live_index          (south_live_index),
    .live                (south_live),
    .live_generation     (south_live_generation),
    .live_late           (south_live_late),
    .np_after_launch     (ig_np_after_launch),
    .resp_push           (south_resp_push),
    .resp_data           (south_resp_data),
    .give_back           (ig_give_back),
    .local_free          (ig_local_free),
    .local_tag           (ig_local_tag),
    .message_valid       (ig_message_valid),
    .message_free        (ig_message_free),
    .message_tag         (ig_message_tag),
    .check_fail          (ig_check_fail),
    .check_code          (ig_check_code),
    .check_header        (ig_check_header),
    .traverse_header     (ig_traverse_header),
    .traverse_class      (ig_traverse_class),
    .traverse_data       (ig_traverse_data),
    .traverse_resp       (ig_traverse_resp),
    .traverse_intact     (ig_traverse_intact),
    .traverse_tag_write  (ig_traverse_tag_write),
    .traverse_tag_index  (ig_traverse_tag_index),
    .traverse_tag_entry  (ig_traverse_tag_entry),
    .traverse_notice     (ig_traverse_notice),
    .traverse_notice_tag (ig_traverse_notice_tag)
  );

  xdb_sram_256x32 u_ig_idmap (
    .clk        (clk),
    .enable     (ig_idmap_enable),
    .write      (ig_idmap_write),
    .address    (ig_idmap_address),
    .write_data (ig_idmap_write_data),
    .read_data  (ig_idmap_read_data)
  );

  xdb_sram_256x64 u_att (
    .clk        (clk),
    .enable     (att_enable),
    .write      (att_write),
    .address    (att_address),
    .write_data (att_write_data),
    .read_data  (att_read_data)
  );

  // ---------------------------------------------------------------------------
  // Egress front, north band
  // ---------------------------------------------------------------------------

  logic         eg_launch_header;
  logic [1:0]   eg_launch_class;
  logic [167:0] eg_launch_payload;
  logic         eg_launch_table;
  logic         eg_launch_resp;
  logic         eg_launch_np;
  logic [7:0]   eg_launch_tag;
  logic         eg_notice_valid;
  logic [7:0]   eg_notice_tag;
  logic [2:0]   eg_give_back;
  logic         eg_local_free;
  logic [7:0]   eg_local_tag;
  logic         eg_np_after_launch;
  logic [1:0]   south_slot_request;
  logic [2:0]   north_resp_count;

  // The fabric header is split off at the input register, only its source
  // domain is kept
  xdb_front #(
    .PAYLOAD_W (168)
  ) u_eg_front (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .pin_valid       (n_eg_valid),
    .pin_class       (n_eg_class),
    .pin_payload     ({n_eg_hdr[183:176], n_eg_hdr[159:0]}),
    .pin_credit      (n_eg_credit),
    .near_up         (north_up),
    .near_up_last    (north_up_last),
    .far_credit      (s_eg_credit),
    .far_up          (south_up),
    .far_up_last     (south_up_last),
    .give_back       (eg_give_back),
    .table_request   (egress_table_request),
    .table_payload   (table_write),
    .resp_token      (south_slot_request),
    .resp_count      (north_resp_count),
    .np_after_launch (eg_np_after_launch),
    .message_valid   (to_egress_valid[1]),
    .message_free    (to_egress_free[1]),
    .message_tag     (to_egress_tag[1]),
    .local_free      (eg_local_free),
    .local_tag       (eg_local_tag),
    .release_all     (release_egress),
    .timeout_period  (timeout_period),
    .launch_header   (eg_launch_header),
    .launch_class    (eg_launch_class),
    .launch_payload  (eg_launch_payload),
    .launch_table    (eg_launch_table),
    .launch_resp     (eg_launch_resp),
    .launch_np       (eg_launch_np),
    .launch_tag      (eg_launch_tag),
    .notice_valid    (eg_notice_valid),
    .notice_tag      (eg_notice_tag)
  );

  // ---------------------------------------------------------------------------
  // Egress lookups, north band
  // ---------------------------------------------------------------------------

  logic         eg_idmap_enable;
  logic         eg_idmap_write;
  logic [7:0]   eg_idmap_address;
  logic [31:0]  eg_idmap_write_data;
  logic [31:0]  eg_idmap_read_data;
  logic         ig_tagtab_read;
  logic [6:0]   ig_tagtab_address;
  logic [63:0]  ig_tagtab_read_data;
  logic [6:0]   north_live_index;
  logic         north_live;
  logic         north_live_generation;
  logic [1:0]   north_live_late;
  logic         north_resp_push;
  logic [33:0]  north_resp_data;
  logic         eg_check_fail;
  logic [3:0]   eg_check_code;
  logic [63:0]  eg_check_header;
  logic         eg_traverse_header;
  logic [1:0]   eg_traverse_class;
  logic [159:0] eg_traverse_data;
  logic         eg_traverse_resp;
  logic         eg_traverse_intact;
  logic [35:0]  eg_traverse_tag_entry;
  logic         eg_traverse_notice;
  logic [7:0]   eg_traverse_notice_tag;

  xdb_eg_lookup u_eg_lookup (
    .clk                 (clk),
    .rst_n               (reset_n),
    .launch_header       (eg_launch_header),
    .launch_class        (eg_launch_class),
    .launch_payload      (eg_launch_payload),
    .launch_table        (eg_launch_table),
    .launch_resp         (eg_launch_resp),
    .launch_np           (eg_launch_np),
    .launch_tag          (eg_launch_tag),
    .notice_valid        (eg_notice_valid),
    .notice_tag          (eg_notice_tag),
    .edge_up             (south_up),
    .edge_up_last        (south_up_last),
    .port_enable         (port_enable),
    .idmap_enable        (eg_idmap_enable),
    .idmap_write         (eg_idmap_write),
    .idmap_address       (eg_idmap_address),
    .idmap_write_data    (eg_idmap_write_data),
    .idmap_read_data     (eg_idmap_read_data),
    .tagtab_read         (ig_tagtab_read),
    .tagtab_address      (ig_tagtab_address),
    .tagtab_read_data    (ig_tagtab_read_data),
    .tagtab_write        (ig_traverse_tag_write),
    .tagtab_write_index  (ig_traverse_tag_index),
    .live_index          (north_live_index),
    .live                (north_live),
    .live_generation     (north_live_generation),
    .live_late           (north_live_late),
    .np_after_launch     (eg_np_after_launch),
    .resp_push           (north_resp_push),
    .resp_data           (north_resp_data),
    .give_back           (eg_give_back),
    .local_free          (eg_local_free),
    .local_tag           (eg_local_tag),
    .message_valid       (eg_message_valid),
    .message_free        (eg_message_free),
    .message_tag         (eg_message_tag),
    .check_fail          (eg_check_fail),
    .check_code          (eg_check_code),
    .check_header        (eg_check_header),
    .traverse_header     (eg_traverse_header),
    .traverse_class      (eg_traverse_class),
    .traverse_data       (eg_traverse_data),
    .traverse_resp       (eg_traverse_resp),
    .traverse_intact     (eg_traverse_intact),
    .traverse_tag_write  (eg_traverse_tag_write),
    .traverse_tag_index  (eg_traverse_tag_index),
    .traverse_tag_entry  (eg_traverse_tag_entry),
    .traverse_notice     (eg_traverse_notice),
    .traverse_notice_tag (eg_traverse_notice_tag)
  );

  xdb_sram_256x32 u_eg_idmap (
    .clk        (clk),
    .enable     (eg_idmap_enable),
    .write      (eg_idmap_write),
    .address    (eg_idmap_address),
    .write_data (eg_idmap_write_data),
    .read_data  (eg_idmap_read_data)
  );

  // ---------------------------------------------------------------------------
  // Tag tables and live vectors at the far ends
  // ---------------------------------------------------------------------------

  // Ingress tags: written at the north output, read by egress completions
  xdb_regfile_128x64 u_ig_tagtab (
    .clk           (clk),
    .read_enable   (ig_tagtab_read),
    .read_address  (ig_tagtab_address),
    .read_data     (ig_tagtab_read_data),
    .write_enable  (ig_traverse_tag_write),
    .write_address (ig_traverse_tag_index),
    .write_data    ({28'd0, ig_traverse_tag_entry})
  );

  xdb_tag_live u_north_live (
    .clk                (clk),
    .rst_n              (reset_n),
    .set_valid          (ig_traverse_tag_write),
    .set_index          (ig_traverse_tag_index),
    .set_generation     (ig_traverse_tag_entry[35]),
    .message_valid      (eg_message_valid),
    .message_free       (eg_message_free),
    .message_index      (eg_message_tag[6:0]),
    .message_generation (eg_message_tag[7]),
    .notice_valid       (ig_traverse_notice),
    .notice_index       (ig_traverse_notice_tag[6:0]),
    .notice_generation  (ig_traverse_notice_tag[7]),
    .release_all        (release_ingress),
    .read_index         (north_live_index),
    .read_live          (north_live),
    .read_generation    (north_live_generation),
    .read_late          (north_live_late)
  );

  // Egress tags: written at the south output, read by ingress completions
  xdb_regfile_128x64 u_eg_tagtab (
    .clk           (clk),
    .read_enable   (eg_tagtab_read),
    .read_address  (eg_tagtab_address),
    .read_data     (eg_tagtab_read_data),
    .write_enable  (eg_traverse_tag_write),
    .write_address (eg_traverse_tag_index),
    .write_data    ({28'd0, eg_traverse_tag_entry})
  );

  xdb_tag_live u_south_live (
    .clk                (clk),
    .rst_n              (reset_n),
    .set_valid          (eg_traverse_tag_write),
    .set_index          (eg_traverse_tag_index),
    .set_generation     (eg_traverse_tag_entry[35]),
    .message_valid      (ig_message_valid),
    .message_free       (ig_message_free),
    .message_index      (ig_message_tag[6:0]),
    .message_generation (ig_message_tag[7]),
    .notice_valid       (eg_traverse_notice),
    .notice_index       (eg_traverse_notice_tag[6:0]),
    .notice_generation  (eg_traverse_notice_tag[7]),
    .release_all        (release_egress),
    .read_index         (south_live_index),
    .read_live          (south_live),
    .read_generation    (south_live_generation),
    .read_late          (south_live_late)
  );

  // ---------------------------------------------------------------------------
  // Response queues
  // ---------------------------------------------------------------------------

  logic [25:0] south_resp_head;
  logic [33:0] north_resp_head;
  logic        north_sent;
  logic        north_resp_sent;
  logic        north_resp_lost;
  logic        south_sent;
  logic        south_resp_sent;
  logic        south_resp_lost;

  // A header or slot that met a down edge anywhere between launch and the
  // output register is discarded, even if the edge is up again
  assign north_sent      = north_up && ig_traverse_intact && ig_traverse_header;
  assign north_resp_sent = north_up && ig_traverse_intact && ig_traverse_resp;
  assign north_resp_lost = ig_traverse_resp && !north_resp_sent;
  assign south_sent      = south_up && eg_traverse_intact && eg_traverse_header;
  assign south_resp_sent = south_up && eg_traverse_intact && eg_traverse_resp;
  assign south_resp_lost = eg_traverse_resp && !south_resp_sent;

  // Ingress failures, answered south in an egress slot
  xdb_resp_queue #(
    .WIDTH (26)
  ) u_south_resp (
    .clk          (clk),
    .rst_n        (reset_n),
    .push         (south_resp_push),
    .push_data    (south_resp_data),
    .pop          (south_resp_sent),
    .slot_lost    (south_resp_lost),
    .count        (south_resp_count),
    .head_data    (south_resp_head),
    .slot_request (south_slot_request)
  );

  // Egress failures, answered north in an ingress slot
  xdb_resp_queue #(
    .WIDTH (34)
  ) u_north_resp (
    .clk          (clk),
    .rst_n        (reset_n),
    .push         (north_resp_push),
    .push_data    (north_resp_data),
    .pop          (north_resp_sent),
    .slot_lost    (north_resp_lost),
    .count        (north_resp_count),
    .head_data    (north_resp_head),
    .slot_request (north_slot_request)
  );

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  // Unsupported request completion: Cpl, status 1, length 0, last, byte count 4
  function automatic logic [127:0] resp_header(input logic [15:0] requester,
                                               input logic [9:0]  tag);
    resp_header          = 128'd0;
    resp_header[127:120] = xdb_pkg::TYPE_CPL;
    resp_header[109:107] = 3'd1;
    resp_header[95:80]   = requester;
    resp_header[79:70]   = tag;
    resp_header[68]      = 1'b1;
    resp_header[47:36]   = 12'd4;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      n_ig_valid <= 1'b0;
      s_eg_valid <= 1'b0;
    end else begin
      n_ig_valid <= north_sent || north_resp_sent;
      s_eg_valid <= south_sent || south_resp_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (ig_traverse_resp) begin
      n_ig_class <= xdb_pkg::CLASS_CPL;
      n_ig_hdr   <= {north_resp_head[33:26], port_domain, 8'd0, xdb_pkg::CLASS_CPL, 6'd0,
                     resp_header(north_resp_head[25:10], north_resp_head[9:0]), 32'd0};
    end else begin
      n_ig_class <= ig_traverse_class;
      n_ig_hdr   <= ig_traverse_data;
    end
  end

  always_ff @(posedge clk) begin
    if (eg_traverse_resp) begin
      s_eg_class <= xdb_pkg::CLASS_CPL;
      s_eg_hdr   <= resp_header(south_resp_head[25:10], south_resp_head[9:0]);
      s_eg_desc  <= 32'd0;
    end else begin
      s_eg_class <= eg_traverse_class;
      s_eg_hdr   <= eg_traverse_data[159:32];
      s_eg_desc  <= eg_traverse_data[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Events and errors
  // ---------------------------------------------------------------------------

  xdb_report u_report (
    .clk                 (clk),
    .rst_n               (reset_n),
    .ingress_fail        (ig_check_fail),
    .ingress_code        (ig_check_code),
    .ingress_header      (ig_check_header),
    .egress_fail         (eg_check_fail),
    .egress_code         (eg_check_code),
    .egress_header       (eg_check_header),
    .ingress_timeout     (ig_notice_valid),
    .ingress_timeout_tag (ig_notice_tag),
    .egress_timeout      (eg_notice_valid),
    .egress_timeout_tag  (eg_notice_tag),
    .ingress_sent        (north_sent),
    .egress_sent         (south_sent),
    .resp_sent_south     (south_resp_sent),
    .resp_sent_north     (north_resp_sent),
    .evt_strobe          (evt_strobe),
    .err_valid           (err_valid),
    .err_code            (err_code),
    .err_hdr             (err_hdr)
  );

endmodule
