// ---------------------------------------------------------------------------
// xdb_ig_lookup.sv  Ingress lookups, check and traverse register
// ---------------------------------------------------------------------------

module xdb_ig_lookup #(
  parameter int NUM_WINDOWS = xdb_pkg::NUM_WINDOWS
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Launch register
  input  logic                          launch_header,
  input  logic [1:0]                    launch_class,
  input  logic [159:0]                  launch_payload,
  input  logic                          launch_table,
  input  logic                          launch_resp,
  input  logic                          launch_np,
  input  logic [7:0]                    launch_tag,
  input  logic                          notice_valid,
  input  logic [7:0]                    notice_tag,

  // Destination edge, north
  input  logic                          edge_up,
  input  logic                          edge_up_last,

  // Port control and windows
  input  logic                          port_enable,
  input  logic [NUM_WINDOWS-1:0][51:0]  window_base,
  input  logic [NUM_WINDOWS-1:0][51:0]  window_limit,
  input  logic [NUM_WINDOWS-1:0]        window_enable,
  input  logic [NUM_WINDOWS-1:0][5:0]   window_shift,

  // Ingress ID map
  output logic                          idmap_enable,
  output logic                          idmap_write,
  output logic [7:0]                    idmap_address,
  output logic [31:0]                   idmap_write_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                   idmap_read_data,
  // verilator lint_on UNUSEDSIGNAL

  // Address translation
  output logic                          att_enable,
  output logic                          att_write,
  output logic [7:0]                    att_address,
  output logic [63:0]                   att_write_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                   att_read_data,
  // verilator lint_on UNUSEDSIGNAL

  // Egress tag table and live vector
  output logic                          tagtab_read,
  output logic [6:0]                    tagtab_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                   tagtab_read_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          tagtab_write,
  input  logic [6:0]                    tagtab_write_index,
  output logic [6:0]                    live_index,
  input  logic                          live,
  input  logic                          live_generation,
  input  logic [1:0]                    live_late,

  // Between launch and check
  output logic                          np_after_launch,

  // Response queue at the south end
  output logic                          resp_push,
  output logic [25:0]                   resp_data,

  // Check results
  output logic [2:0]                    give_back,
  output logic                          local_free,
  output logic [7:0]                    local_tag,
  output logic                          message_valid,
  output logic                          message_free,
  output logic [7:0]                    message_tag,
  output logic                          check_fail,
  output logic [3:0]                    check_code,
  output logic [63:0]                   check_header,

  // Traverse register
  output logic                          traverse_header,
  output logic [1:0]                    traverse_class,
  output logic [191:0]                  traverse_data,
  output logic                          traverse_resp,
  output logic                          traverse_intact,
  output logic                          traverse_tag_write,
  output logic [6:0]                    traverse_tag_index,
  output logic [35:0]                   traverse_tag_entry,
  output logic                          traverse_notice,
  output logic [7:0]                    traverse_notice_tag
);

  // ---------------------------------------------------------------------------
  // Edge 3: decode, window match, table addresses
  // ---------------------------------------------------------------------------

  logic [127:0] header;
  logic [7:0]   fmt_type;
  logic         is_write;
  logic         is_read;
  logic         is_completion;
  logic [1:0]   type_class;
  logic         window_hit;
  logic [7:0]   window_att_address;
  logic [3:0]   table_target;
  logic [7:0]   table_index;
  logic [63:0]  table_data;

  assign header        = launch_payload[159:32];
  assign fmt_type      = header[127:120];
  assign is_write      = (fmt_type == xdb_pkg::TYPE_MWR32) || (fmt_type == xdb_pkg::TYPE_MWR64);
  assign is_read       = (fmt_type == xdb_pkg::TYPE_MRD32) || (fmt_type == xdb_pkg::TYPE_MRD64);
  assign is_completion = (fmt_type == xdb_pkg::TYPE_CPL) || (fmt_type == xdb_pkg::TYPE_CPLD);
  assign type_class    = is_read ? xdb_pkg::CLASS_NP
                       : is_completion ? xdb_pkg::CLASS_CPL
                       : xdb_pkg::CLASS_P;

  assign table_target = launch_payload[75:72];
  assign table_index  = launch_payload[71:64];
  assign table_data   = launch_payload[63:0];

  // Critical path: window match into the ATT address
  xdb_window_match #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_window_match (
    .address     (header[63:0]),
    .base        (window_base),
    .limit       (window_limit),
    .enable      (window_enable),
    .shift       (window_shift),
    .hit         (window_hit),
    .att_address (window_att_address)
  );

  // Requests look up the requester bus, completions the completer bus
  assign idmap_enable     = (launch_header && (is_write || is_read || is_completion))
                            || idmap_write;
  assign idmap_write      = launch_table && (table_target == xdb_pkg::TARGET_IG_IDMAP);
  assign idmap_address    = launch_table ? table_index
                          : is_completion ? header[63:56]
                          : header[95:88];
  assign idmap_write_data = table_data[31:0];

  assign att_enable     = (launch_header && (is_write || is_read)) || att_write;
  assign att_write      = launch_table && (table_target == xdb_pkg::TARGET_ATT);
  assign att_address    = launch_table ? table_index : window_att_address;
  assign att_write_data = table_data;

  assign tagtab_read    = launch_header && is_completion;
  assign tagtab_address = header[76:70];

  // ---------------------------------------------------------------------------
  // Edge 3 register
  // ---------------------------------------------------------------------------

  logic         s3_header;
  logic         s3_resp;
  logic         s3_np;
  logic         s3_notice;
  logic         s3_intact;
  logic [1:0]   s3_class;
  logic [127:0] s3_hdr;
  logic [31:0]  s3_desc;
  logic [7:0]   s3_tag;
  logic [7:0]   s3_notice_tag;
  logic         s3_disabled;
  logic         s3_unsupported;
  logic         s3_mismatch;
  logic         s3_request;
  logic         s3_completion;
  logic         s3_tag_written;
  logic         s3_no_window;

  // The intact flag stays set while the destination edge is up in every
  // cycle from the arbiter's grant on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_header <= 1'b0;
      s3_resp   <= 1'b0;
      s3_np     <= 1'b0;
      s3_notice <= 1'b0;
      s3_intact <= 1'b0;
    end else begin
      s3_header <= launch_header;
      s3_resp   <= launch_resp;
      s3_np     <= launch_np;
      s3_notice <= notice_valid;
      s3_intact <= edge_up_last && edge_up;
    end
  end

  always_ff @(posedge clk) begin
    s3_class       <= launch_class;
    s3_hdr         <= header;
    s3_desc        <= launch_payload[31:0];
    s3_tag         <= launch_tag;
    s3_notice_tag  <= notice_tag;
    s3_disabled    <= !port_enable;
    s3_unsupported <= !(is_write || is_read || is_completion);
    s3_mismatch    <= (type_class != launch_class);
    s3_request     <= is_write || is_read;
    s3_completion  <= is_completion;
    s3_no_window   <= (is_write || is_read) && !window_hit;
  end

  // A table write of the tag at the edge of its read: the word read is the
  // old entry, so the check takes the live bit as it stood before the write
  always_ff @(posedge clk) begin
    s3_tag_written <= tagtab_write && (tagtab_write_index == tagtab_address);
  end

  assign np_after_launch = s3_np;

  // ---------------------------------------------------------------------------
  // Edge 4: translation, ID map, completion check
  // ---------------------------------------------------------------------------

  logic        map_valid;
  logic [7:0]  map_domain;
  logic [7:0]  map_bus;
  logic        att_valid;
  logic [7:0]  att_domain;
  logic [51:0] att_offset;
  logic [15:0] entry_requester;
  logic [9:0]  entry_tag;
  logic [7:0]  entry_domain;
  logic        entry_check;
  logic        s4_clear;
  logic [6:0]  s4_clear_index;
  logic        tag_live;
  logic        tag_late;
  logic        domain_ok;
  logic [3:0]  code;
  logic        last;

  assign map_valid       = idmap_read_data[31];
  assign map_domain      = idmap_read_data[15:8];
  assign map_bus         = idmap_read_data[7:0];
  assign att_valid       = att_read_data[11];
  assign att_domain      = att_read_data[7:0];
  assign att_offset      = att_read_data[63:12];
  assign entry_requester = tagtab_read_data[15:0];
  assign entry_tag       = tagtab_read_data[25:16];
  assign entry_domain    = tagtab_read_data[33:26];
  assign entry_check     = tagtab_read_data[34];
  assign last            = s3_hdr[68];

  // A final completion one stage ahead has already taken the tag
  assign live_index = s3_hdr[76:70];
  assign tag_live   = live
                      && (live_generation == s3_hdr[77])
                      && !(s4_clear && (s4_clear_index == s3_hdr[76:70]))
                      && !s3_tag_written;

  // Late bit of this generation, unless the message one stage ahead takes it
  assign tag_late   = live_late[s3_hdr[77]]
                      && !(message_valid && (message_tag == s3_hdr[77:70]));

  assign domain_ok  = !entry_check || (map_domain == entry_domain);

  always_comb begin
    if (s3_disabled) begin
      code = xdb_pkg::ERR_DISABLED;
    end else if (s3_unsupported) begin
      code = xdb_pkg::ERR_UNSUPPORTED;
    end else if (s3_mismatch) begin
      code = xdb_pkg::ERR_CLASS_MISMATCH;
    end else if (s3_no_window) begin
      code = xdb_pkg::ERR_NO_WINDOW;
    end else if (!map_valid) begin
      code = xdb_pkg::ERR_IDMAP_INVALID;
    end else if (s3_request && !att_valid) begin
      code = xdb_pkg::ERR_ATT_INVALID;
    end else if (s3_completion && !tag_live) begin
      code = xdb_pkg::ERR_CPL_UNEXPECTED;
    end else if (s3_completion && !domain_ok) begin
      code = xdb_pkg::ERR_CPL_MISMATCH;
    end else begin
      code = 4'd0;
    end
  end

  // Unsupported request completion, written at the check
  assign resp_push = s3_header && s3_np
                     && (s3_disabled || s3_unsupported
                         || (!s3_mismatch && (s3_no_window || !map_valid || !att_valid)));
  assign resp_data = {s3_hdr[95:80], s3_hdr[79:70]};

  // ---------------------------------------------------------------------------
  // Edge 4 register
  // ---------------------------------------------------------------------------

  logic         s4_header;
  logic         s4_resp;
  logic         s4_np;
  logic         s4_notice;
  logic         s4_intact;
  logic         s4_late;
  logic         s4_fail;
  logic         s4_final;
  logic [3:0]   s4_code;
  logic [1:0]   s4_class;
  logic [31:0]  s4_top;
  logic [15:0]  s4_requester;
  logic [9:0]   s4_tag_field;
  logic [69:0]  s4_low;
  logic [31:0]  s4_desc;
  logic [7:0]   s4_dst_domain;
  logic [7:0]   s4_src_domain;
  logic [7:0]   s4_fabric_tag;
  logic [15:0]  s4_original_requester;
  logic [9:0]   s4_original_tag;
  logic [7:0]   s4_notice_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_header <= 1'b0;
      s4_resp   <= 1'b0;
      s4_notice <= 1'b0;
      s4_final  <= 1'b0;
      s4_intact <= 1'b0;
    end else begin
      s4_header <= s3_header;
      s4_resp   <= s3_resp;
      s4_notice <= s3_notice;
      s4_final  <= s3_header && s3_completion && last && (s3_class == xdb_pkg::CLASS_CPL);
      s4_intact <= s3_intact && edge_up;
    end
  end

  // Critical path: ATT data plus the address sum
  always_ff @(posedge clk) begin
    s4_np                 <= s3_np;
    s4_fail               <= (code != 4'd0);
    s4_late               <= tag_late;
    s4_code               <= code;
    s4_class              <= s3_class;
    s4_top                <= s3_hdr[127:96];
    s4_desc               <= s3_desc;
    s4_src_domain         <= map_domain;
    s4_original_requester <= s3_hdr[95:80];
    s4_original_tag       <= s3_hdr[79:70];
    s4_notice_tag         <= s3_notice_tag;
    s4_fabric_tag         <= s3_np ? s3_tag : 8'd0;
    if (s3_completion) begin
      s4_requester  <= entry_requester;
      s4_tag_field  <= entry_tag;
      s4_low        <= {s3_hdr[69:64], map_bus, s3_hdr[55:0]};
      s4_dst_domain <= entry_domain;
    end else begin
      s4_requester  <= {map_bus, s3_hdr[87:80]};
      s4_tag_field  <= s3_np ? {2'b00, s3_tag} : s3_hdr[79:70];
      s4_low        <= {s3_hdr[69:64], s3_hdr[63:12] + att_offset, s3_hdr[11:0]};
      s4_dst_domain <= att_domain;
    end
  end

  assign s4_clear       = s4_header && s4_final && !s4_fail;
  assign s4_clear_index = s4_original_tag[6:0];

  // ---------------------------------------------------------------------------
  // Check results
  // ---------------------------------------------------------------------------

  // Credits and tags of failed headers go back to the launch side. A header
  // that met a down edge returns no credit, because the counter was cleared.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      give_back[c] = s4_header && s4_fail && s4_intact && (s4_class == 2'(c));
    end
  end

  assign local_free    = s4_header && s4_fail && s4_np;
  assign local_tag     = s4_fabric_tag;

  // Free message, or late message where the far end holds a late bit
  assign message_valid = s4_header && s4_final && (!s4_fail || s4_late);
  assign message_free  = !s4_fail;
  assign message_tag   = s4_original_tag[7:0];

  assign check_fail    = s4_header && s4_fail;
  assign check_code    = s4_code;
  assign check_header  = {s4_top, s4_original_requester, s4_original_tag, s4_low[69:64]};

  // ---------------------------------------------------------------------------
  // Edge 5: fabric header, traverse register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      traverse_header    <= 1'b0;
      traverse_resp      <= 1'b0;
      traverse_tag_write <= 1'b0;
      traverse_notice    <= 1'b0;
      traverse_intact    <= 1'b0;
    end else begin
      traverse_header    <= s4_header && !s4_fail;
      traverse_resp      <= s4_resp;
      traverse_tag_write <= s4_header && !s4_fail && s4_np;
      traverse_notice    <= s4_notice;
      traverse_intact    <= s4_intact && edge_up;
    end
  end

  always_ff @(posedge clk) begin
    traverse_class      <= s4_class;
    traverse_data       <= {s4_dst_domain, s4_src_domain, s4_fabric_tag, s4_class, 6'd0,
                            s4_top, s4_requester, s4_tag_field, s4_low, s4_desc};
    traverse_tag_index  <= s4_fabric_tag[6:0];
    traverse_tag_entry  <= {s4_fabric_tag[7], 1'b1, s4_dst_domain,
                            s4_original_tag, s4_original_requester};
    traverse_notice_tag <= s4_notice_tag;
  end

endmodule
