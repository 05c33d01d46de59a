// ---------------------------------------------------------------------------
// xdb_eg_lookup.sv  Egress lookups, check and traverse register
// ---------------------------------------------------------------------------

module xdb_eg_lookup (
  input  logic          clk,
  input  logic          rst_n,

  // Launch register
  input  logic          launch_header,
  input  logic [1:0]    launch_class,
  input  logic [167:0]  launch_payload,
  input  logic          launch_table,
  input  logic          launch_resp,
  input  logic          launch_np,
  input  logic [7:0]    launch_tag,
  input  logic          notice_valid,
  input  logic [7:0]    notice_tag,

  // Destination edge, south
  input  logic          edge_up,
  input  logic          edge_up_last,

  input  logic          port_enable,

  // Egress ID map
  output logic          idmap_enable,
  output logic          idmap_write,
  output logic [7:0]    idmap_address,
  output logic [31:0]   idmap_write_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]   idmap_read_data,
  // verilator lint_on UNUSEDSIGNAL

  // Ingress tag table and live vector
  output logic          tagtab_read,
  output logic [6:0]    tagtab_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]   tagtab_read_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          tagtab_write,
  input  logic [6:0]    tagtab_write_index,
  output logic [6:0]    live_index,
  input  logic          live,
  input  logic          live_generation,
  input  logic [1:0]    live_late,

  // Between launch and check
  output logic          np_after_launch,

  // Response queue at the north end
  output logic          resp_push,
  output logic [33:0]   resp_data,

  // Check results
  output logic [2:0]    give_back,
  output logic          local_free,
  output logic [7:0]    local_tag,
  output logic          message_valid,
  output logic          message_free,
  output logic [7:0]    message_tag,
  output logic          check_fail,
  output logic [3:0]    check_code,
  output logic [63:0]   check_header,

  // Traverse register
  output logic          traverse_header,
  output logic [1:0]    traverse_class,
  output logic [159:0]  traverse_data,
  output logic          traverse_resp,
  output logic          traverse_intact,
  output logic          traverse_tag_write,
  output logic [6:0]    traverse_tag_index,
  output logic [35:0]   traverse_tag_entry,
  output logic          traverse_notice,
  output logic [7:0]    traverse_notice_tag
);

  // ---------------------------------------------------------------------------
  // Edge 3: decode, table addresses
  // ---------------------------------------------------------------------------

  logic [127:0] header;
  logic [7:0]   source_domain;
  logic [7:0]   fmt_type;
  logic         is_write;
  logic         is_read;
  logic         is_completion;
  logic [1:0]   type_class;
  logic [3:0]   table_target;

  assign header        = launch_payload[159:32];
  assign source_domain = launch_payload[167:160];
  assign fmt_type      = header[127:120];
  assign is_write      = (fmt_type == xdb_pkg::TYPE_MWR32) || (fmt_type == xdb_pkg::TYPE_MWR64);
  assign is_read       = (fmt_type == xdb_pkg::TYPE_MRD32) || (fmt_type == xdb_pkg::TYPE_MRD64);
  assign is_completion = (fmt_type == xdb_pkg::TYPE_CPL) || (fmt_type == xdb_pkg::TYPE_CPLD);
  assign type_class    = is_read ? xdb_pkg::CLASS_NP
                       : is_completion ? xdb_pkg::CLASS_CPL
                       : xdb_pkg::CLASS_P;
  assign table_target  = launch_payload[75:72];

  // Requests look up the requester bus, completions the completer bus
  assign idmap_enable     = (launch_header && (is_write || is_read || is_completion))
                            || idmap_write;
  assign idmap_write      = launch_table && (table_target == xdb_pkg::TARGET_EG_IDMAP);
  assign idmap_address    = launch_table ? launch_payload[71:64]
                          : is_completion ? header[63:56]
                          : header[95:88];
  assign idmap_write_data = launch_payload[31:0];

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
  logic [7:0]   s3_source_domain;
  logic [7:0]   s3_tag;
  logic [7:0]   s3_notice_tag;
  logic         s3_disabled;
  logic         s3_unsupported;
  logic         s3_mismatch;
  logic         s3_completion;
  logic         s3_tag_written;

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
    s3_class         <= launch_class;
    s3_hdr           <= header;
    s3_desc          <= launch_payload[31:0];
    s3_source_domain <= source_domain;
    s3_tag           <= launch_tag;
    s3_notice_tag    <= notice_tag;
    s3_disabled      <= !port_enable;
    s3_unsupported   <= !(is_write || is_read || is_completion);
    s3_mismatch      <= (type_class != launch_class);
    s3_completion    <= is_completion;
  end

  // A table write of the tag at the edge of its read: the word read is the
  // old entry, so the check takes the live bit as it stood before the write
  always_ff @(posedge clk) begin
    s3_tag_written <= tagtab_write && (tagtab_write_index == tagtab_address);
  end

  assign np_after_launch = s3_np;

  // ---------------------------------------------------------------------------
  // Edge 4: IDs mapped back, completion check
  // ---------------------------------------------------------------------------

  logic        map_ok;
  logic [7:0]  map_bus;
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

  // An entry is valid only for headers from its own domain
  assign map_ok          = idmap_read_data[31] && (idmap_read_data[15:8] == s3_source_domain);
  assign map_bus         = idmap_read_data[7:0];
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

  assign domain_ok  = !entry_check || (s3_source_domain == entry_domain);

  always_comb begin
    if (s3_disabled) begin
      code = xdb_pkg::ERR_DISABLED;
    end else if (s3_unsupported) begin
      code = xdb_pkg::ERR_UNSUPPORTED;
    end else if (s3_mismatch) begin
      code = xdb_pkg::ERR_CLASS_MISMATCH;
    end else if (!map_ok) begin
      code = xdb_pkg::ERR_IDMAP_INVALID;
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
                     && (s3_disabled || s3_unsupported || (!s3_mismatch && !map_ok));
  assign resp_data = {s3_source_domain, s3_hdr[95:80], s3_hdr[79:70]};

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
  logic [7:0]   s4_source_domain;
  logic [7:0]   s4_south_tag;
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

  always_ff @(posedge clk) begin
    s4_np                 <= s3_np;
    s4_fail               <= (code != 4'd0);
    s4_late               <= tag_late;
    s4_code               <= code;
    s4_class              <= s3_class;
    s4_top                <= s3_hdr[127:96];
    s4_desc               <= s3_desc;
    s4_source_domain      <= s3_source_domain;
    s4_south_tag          <= s3_tag;
    s4_original_requester <= s3_hdr[95:80];
    s4_original_tag       <= s3_hdr[79:70];
    s4_notice_tag         <= s3_notice_tag;
    if (s3_completion) begin
      s4_requester <= entry_requester;
      s4_tag_field <= entry_tag;
      s4_low       <= {s3_hdr[69:64], map_bus, s3_hdr[55:0]};
    end else begin
      s4_requester <= {map_bus, s3_hdr[87:80]};
      s4_tag_field <= s3_np ? {2'b00, s3_tag} : s3_hdr[79:70];
      s4_low       <= s3_hdr[69:0];
    end
  end

  assign s4_clear       = s4_header && s4_final && !s4_fail;
  assign s4_clear_index = s4_original_tag[6:0];

  // ---------------------------------------------------------------------------
  // Check results
  // ---------------------------------------------------------------------------

  // A header that met a down edge returns no credit
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      give_back[c] = s4_header && s4_fail && s4_intact && (s4_class == 2'(c));
    end
  end

  assign local_free    = s4_header && s4_fail && s4_np;
  assign local_tag     = s4_south_tag;

  // Free message, or late message where the far end holds a late bit
  assign message_valid = s4_header && s4_final && (!s4_fail || s4_late);
  assign message_free  = !s4_fail;
  assign message_tag   = s4_original_tag[7:0];

  assign check_fail    = s4_header && s4_fail;
  assign check_code    = s4_code;
  assign check_header  = {s4_top, s4_original_requester, s4_original_tag, s4_low[69:64]};

  // ---------------------------------------------------------------------------
  // Edge 5: header rebuilt, traverse register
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

  // The requester's domain becomes the completion's destination
  always_ff @(posedge clk) begin
    traverse_class      <= s4_class;
    traverse_data       <= {s4_top, s4_requester, s4_tag_field, s4_low, s4_desc};
    traverse_tag_index  <= s4_south_tag[6:0];
    traverse_tag_entry  <= {s4_south_tag[7], 1'b0, s4_source_domain,
                            s4_original_tag, s4_original_requester};
    traverse_notice_tag <= s4_notice_tag;
  end

endmodule
