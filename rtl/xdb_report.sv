// ---------------------------------------------------------------------------
// xdb_report.sv  Event strobes and error report toward the spine
// ---------------------------------------------------------------------------

module xdb_report (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ingress_fail,
  input  logic [3:0]  ingress_code,
  input  logic [63:0] ingress_header,
  input  logic        egress_fail,
  input  logic [3:0]  egress_code,
  input  logic [63:0] egress_header,
  input  logic        ingress_timeout,
  input  logic [7:0]  ingress_timeout_tag,
  input  logic        egress_timeout,
  input  logic [7:0]  egress_timeout_tag,
  input  logic        ingress_sent,
  input  logic        egress_sent,
  input  logic        resp_sent_south,
  input  logic        resp_sent_north,

  output logic [15:0] evt_strobe,
  output logic        err_valid,
  output logic [4:0]  err_code,
  output logic [63:0] err_hdr
);

  logic [15:0] event_next;
  logic        ingress_dropped;
  logic        egress_dropped;

  assign ingress_dropped = (ingress_code == xdb_pkg::ERR_CPL_UNEXPECTED) || (ingress_code == xdb_pkg::ERR_CPL_MISMATCH);
  assign egress_dropped  = (egress_code == xdb_pkg::ERR_CPL_UNEXPECTED) || (egress_code == xdb_pkg::ERR_CPL_MISMATCH);

  // ---------------------------------------------------------------------------
  // Event strobes
  // ---------------------------------------------------------------------------

  always_comb begin
    event_next                     = 16'd0;
    event_next[xdb_pkg::EVT_IG_SENT]        = ingress_sent;
    event_next[xdb_pkg::EVT_EG_SENT]        = egress_sent;
    event_next[xdb_pkg::EVT_IG_DISABLED]    = ingress_fail && (ingress_code == xdb_pkg::ERR_DISABLED);
    event_next[xdb_pkg::EVT_EG_DISABLED]    = egress_fail && (egress_code == xdb_pkg::ERR_DISABLED);
    event_next[xdb_pkg::EVT_IG_UNSUPPORTED] = ingress_fail && ((ingress_code == xdb_pkg::ERR_UNSUPPORTED)
                                                   || (ingress_code == xdb_pkg::ERR_CLASS_MISMATCH));
    event_next[xdb_pkg::EVT_EG_UNSUPPORTED] = egress_fail && ((egress_code == xdb_pkg::ERR_UNSUPPORTED)
                                                  || (egress_code == xdb_pkg::ERR_CLASS_MISMATCH));
    event_next[xdb_pkg::EVT_IG_NO_WINDOW]   = ingress_fail && (ingress_code == xdb_pkg::ERR_NO_WINDOW);
    event_next[xdb_pkg::EVT_IG_IDMAP]       = ingress_fail && (ingress_code == xdb_pkg::ERR_IDMAP_INVALID);
    event_next[xdb_pkg::EVT_IG_ATT]         = ingress_fail && (ingress_code == xdb_pkg::ERR_ATT_INVALID);
    event_next[xdb_pkg::EVT_EG_IDMAP]       = egress_fail && (egress_code == xdb_pkg::ERR_IDMAP_INVALID);
    event_next[xdb_pkg::EVT_IG_CPL_DROP]    = ingress_fail && ingress_dropped;
    event_next[xdb_pkg::EVT_EG_CPL_DROP]    = egress_fail && egress_dropped;
    event_next[xdb_pkg::EVT_IG_TIMEOUT]     = ingress_timeout;
    event_next[xdb_pkg::EVT_EG_TIMEOUT]     = egress_timeout;
    event_next[xdb_pkg::EVT_RESP_SOUTH]     = resp_sent_south;
    event_next[xdb_pkg::EVT_RESP_NORTH]     = resp_sent_north;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_strobe <= 16'd0;
      err_valid  <= 1'b0;
    end else begin
      evt_strobe <= event_next;
      err_valid  <= ingress_fail || egress_fail || ingress_timeout || egress_timeout;
    end
  end

  // ---------------------------------------------------------------------------
  // Error report, one per cycle in fixed order
  // ---------------------------------------------------------------------------

  // Cleared with err_valid, so that code and header are 0 whenever it is 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_code <= 5'd0;
      err_hdr  <= 64'd0;
    end else if (ingress_fail) begin
      err_code <= {1'b0, ingress_code};
      err_hdr  <= ingress_header;
    end else if (egress_fail) begin
      err_code <= {1'b1, egress_code};
      err_hdr  <= egress_header;
    end else if (ingress_timeout) begin
      err_code <= {1'b0, xdb_pkg::ERR_TAG_TIMEOUT};
      err_hdr  <= {56'd0, ingress_timeout_tag};
    end else if (egress_timeout) begin
      err_code <= {1'b1, xdb_pkg::ERR_TAG_TIMEOUT};
      err_hdr  <= {56'd0, egress_timeout_tag};
    end else begin
      err_code <= 5'd0;
      err_hdr  <= 64'd0;
    end
  end

endmodule
