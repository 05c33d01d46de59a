// ---------------------------------------------------------------
// xdb_bridge_tb.sv  Self-checking top-level testbench of the bridge
// ---------------------------------------------------------------
`timescale 1ns/1ps

module xdb_bridge_tb;

  import xdb_ref_model::*;
  import xdb_tb_traffic::*;

  ref_model   m;
  traffic_gen g;

  // ---------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------
  real  clk_half   = 0.5;
  real  pclk_half  = 5.0;
  real  pclk_phase = 1.37;
  bit   clocks_on  = 0;
  logic clk        = 1'b0;
  logic pclk       = 1'b0;
  logic rst_n      = 1'b1;
  logic preset_n   = 1'b1;

  initial begin
    wait (clocks_on);
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #(pclk_phase);
    forever #(pclk_half) pclk = ~pclk;
  end

  // ---------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------
  logic [3:0]   s_ig_valid;
  logic [7:0]   s_ig_class;
  logic [511:0] s_ig_hdr;
  logic [127:0] s_ig_desc;
  logic [11:0]  s_ig_credit;
  logic [3:0]   s_eg_valid;
  logic [7:0]   s_eg_class;
  logic [511:0] s_eg_hdr;
  logic [127:0] s_eg_desc;
  logic [11:0]  s_eg_credit;
  logic [3:0]   s_bridge_ready;
  logic [3:0]   s_tl_ready;
  logic [3:0]   n_ig_valid;
  logic [7:0]   n_ig_class;
  logic [767:0] n_ig_hdr;
  logic [11:0]  n_ig_credit;
  logic [3:0]   n_eg_valid;
  logic [7:0]   n_eg_class;
  logic [767:0] n_eg_hdr;
  logic [11:0]  n_eg_credit;
  logic [3:0]   n_bridge_ready;
  logic [3:0]   n_xbar_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode;
  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  xdb_bridge dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .preset_n       (preset_n),
    .s_ig_valid     (s_ig_valid),
    .s_ig_class     (s_ig_class),
    .s_ig_hdr       (s_ig_hdr),
    .s_ig_desc      (s_ig_desc),
    .s_ig_credit    (s_ig_credit),
    .s_eg_valid     (s_eg_valid),
    .s_eg_class     (s_eg_class),
    .s_eg_hdr       (s_eg_hdr),
    .s_eg_desc      (s_eg_desc),
    .s_eg_credit    (s_eg_credit),
    .s_bridge_ready (s_bridge_ready),
    .s_tl_ready     (s_tl_ready),
    .n_ig_valid     (n_ig_valid),
    .n_ig_class     (n_ig_class),
    .n_ig_hdr       (n_ig_hdr),
    .n_ig_credit    (n_ig_credit),
    .n_eg_valid     (n_eg_valid),
    .n_eg_class     (n_eg_class),
    .n_eg_hdr       (n_eg_hdr),
    .n_eg_credit    (n_eg_credit),
    .n_bridge_ready (n_bridge_ready),
    .n_xbar_ready   (n_xbar_ready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------
  // Bench records
  // ---------------------------------------------------------------
  typedef struct packed {
    int           port;
    int           side;
    int           cls;
    pred_t        pred;
    longint       stamp;
    int           cut;
    bit           alt_on;
    pred_t        alt;
    logic [191:0] source;
    int           source_cls;
  } expect_t;

  typedef struct packed {
    int     port;
    int     side;
    int     cls;
    send_t  item;
  } queued_t;

  typedef struct packed {
    int          port;
    int          side;
    logic [15:0] requester;
    logic [9:0]  tag;
    logic [7:0]  dst;
    longint      stamp;
    bit          maybe;
  } ur_t;

  typedef struct packed {
    int           port;
    int           side;
    longint       due;
    longint       seen;
    logic [191:0] request;
  } job_t;

  typedef struct packed {
    int          port;
    logic [4:0]  code;
    logic [31:0] h0;
    logic [31:0] h1;
    longint      stamp;
  } capture_t;

  // ---------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------
  // Side 0 is the south edge (s_ig in, s_eg out), side 1 the north
  // edge (n_eg in, n_ig out). Expected streams are kept per output
  // side, so records with side 1 belong to the ingress stream.
  string        test_name;
  string        only_case = "";
  bit           verbose = 0;
  int           seed;
  longint       cycle = 0;
  bit           bench_live = 0;
  queued_t      send_all  [$];
  queued_t      junk_all  [$];
  int           send_count[4][2][3];
  int           junk_count[4][2];
  expect_t      exp_all   [$];
  ur_t          ur_all    [$];
  job_t         jobs      [$];
  int           held      [4][2][3];
  int           adv       [4][2][3];
  int           pend      [4][2][3];
  int           owed      [4][2][3];
  int           stage     [4][2][3];
  int           target    [4][2][3];
  bit           hold_ret  [4][2];
  bit           hold_cpl  [4][2];
  bit           up        [4][2];
  logic         partner_up[4][2];
  int           rr        [4][2];
  longint       ev_min    [4][16];
  longint       ev_max    [4][16];
  capture_t     cap_all   [$];
  bit           cap_unknown[4];
  longint       out_count [4][2];
  bit           count_on = 0;
  bit           lat_on = 0;
  int           lat_max;
  bit           junk_down = 0;
  bit           probe_on  [4][2];
  logic [191:0] probe_word[4][2];
  bit           probe_got [4][2];
  bit           strict_alloc[4][2];
  bit           flush_at_down = 0;
  logic [7:0]   rst_hist;
  int           ready_rise;
  bit           ready_wait = 0;
  longint       rst_rise_cycle;

  // Edge drops by a partner
  bit           grace     [4][2];
  longint       up_cycle  [4][2];
  int           cut_seq = 0;
  int           cut_total = 0;
  int           cut_budget[4][2];

  // Tag pick checks
  bit           lowest_on = 1;
  bit           ghost     [4][2];
  bit           fail_np_open [4][2];
  longint       fail_np_stamp[4][2];
  longint       blind_until  [4][2];
  int           lowest_checks = 0;

  // Table write that meets waiting headers
  bit           order_on  [4][2];
  int           order_log [$];
  bit           either_on [4][2];
  bit           switched  [4][2];
  logic [3:0]   either_target;
  logic [7:0]   either_index;
  logic [63:0]  either_data;
  int           either_old = 0;
  int           either_new = 0;

  // Traffic generation
  bit           gen_on    [4][2];
  int           gen_errors = 0;
  int           gen_weight[3];
  int           gen_depth;
  int           job_min;
  int           job_max;
  int           split_pct;
  int           race_window = 6;
  int           lose_pct = 0;
  int           slow_pct = 0;
  bit           cap_loose = 0;
  int           sweep_lost = -1;
  int           sweep_delay;
  int           sweep_late;
  logic [191:0] sweep_req [4][2][TAGS];

  // Timeouts held by a directed case, and non-final completions that
  // show when a tag's timeout reaches the completion check
  bit           expire_hold[4];
  longint       scan_from  [4][2];
  bit           live_on    = 0;
  bit           live_loose = 0;
  int           live_port;
  int           live_side;
  logic [191:0] live_request;
  longint       last_out  [4][2];

  // Final completion copied onto the table write of its tag
  bit           dup_armed = 0;
  int           dup_port;
  int           dup_side;
  logic [191:0] dup_word;
  longint       dup_stamp;
  bit           dup_alt_on;
  pred_t        dup_alt;
  longint       sent_stamp[4][2];

  // APB
  bit           apb_abort = 0;
  bit           apb_check;
  bit           apb_first_after_reset = 0;
  int           apb_resets = 0;
  bit           reset_open = 0;
  bit           reset_held = 0;
  bit           pready_in_reset = 0;
  bit           data_unknown = 0;
  logic [31:0]  data0_shadow = 32'd0;
  logic [31:0]  data1_shadow = 32'd0;
  logic [31:0]  data0_kept;
  logic [31:0]  data1_kept;
  int           apb_core_waits_max;
  int           apb_core_waits_min;

  // ---------------------------------------------------------------
  // Directed case selection
  // ---------------------------------------------------------------
  // +only=NAME keeps one named directed case of a test and skips the
  // other named ones, so that each can be reproduced alone
  function automatic bit case_on(string name);
    return only_case == "" || only_case == name;
  endfunction

  // ---------------------------------------------------------------
  // Failure report
  // ---------------------------------------------------------------
  bit failed = 0;

  function automatic void fail(string msg);
    if (!failed)
      $display("BENCH FAIL cycle %0d: %s", cycle, msg);
    failed = 1;
    $finish;
  endfunction

  function automatic string hex192(logic [191:0] w);
    return $sformatf("%08h_%032h_%08h", w[191:160], w[159:32], w[31:0]);
  endfunction

  // ---------------------------------------------------------------
  // Queue access
  // ---------------------------------------------------------------
  // Each kind of record sits in one flat queue, keyed by port, side
  // and class. Arrays of queues indexed at run time are avoided,
  // because this simulator sends some of their accesses to the wrong
  // element.
  function automatic int exp_find(int p, int side, int c, int nth);
    int n;
    n = 0;
    for (int k = 0; k < exp_all.size(); k++)
      if (exp_all[k].port == p && exp_all[k].side == side && exp_all[k].cls == c) begin
        if (n == nth)
          return k;
        n++;
      end
    return -1;
  endfunction

  function automatic int exp_size(int p, int side, int c);
    int n;
    n = 0;
    for (int k = 0; k < exp_all.size(); k++)
      if (exp_all[k].port == p && exp_all[k].side == side && exp_all[k].cls == c)
        n++;
    return n;
  endfunction

  function automatic expect_t exp_get(int p, int side, int c, int i);
    return exp_all[exp_find(p, side, c, i)];
  endfunction

  function automatic void exp_del(int p, int side, int c, int i);
    exp_all.delete(exp_find(p, side, c, i));
  endfunction

  function automatic void exp_clear(int p, int side, int c);
    for (int k = exp_all.size() - 1; k >= 0; k--)
      if (exp_all[k].port == p && exp_all[k].side == side && exp_all[k].cls == c)
        exp_all.delete(k);
  endfunction

  function automatic void exp_set_maybe(int p, int side, int c, int i);
    int k;
    k = exp_find(p, side, c, i);
    exp_all[k].pred.maybe = 1;
  endfunction

  function automatic void push_exp(int p, int side, int c, expect_t x);
    x.port = p;
    x.side = side;
    x.cls  = c;
    exp_all.push_back(x);
  endfunction

  // Counts are kept beside the queues, because the partners ask for
  // them in every cycle.
  function automatic int send_size(int p, int side, int c);
    return send_count[p][side][c];
  endfunction

  function automatic send_t send_pop(int p, int side, int c);
    send_t s;
    for (int k = 0; k < send_all.size(); k++)
      if (send_all[k].port == p && send_all[k].side == side && send_all[k].cls == c) begin
        s = send_all[k].item;
        send_all.delete(k);
        send_count[p][side][c]--;
        return s;
      end
    return s;
  endfunction

  function automatic void send_clear(int p, int side, int c);
    for (int k = send_all.size() - 1; k >= 0; k--)
      if (send_all[k].port == p && send_all[k].side == side && send_all[k].cls == c)
        send_all.delete(k);
    send_count[p][side][c] = 0;
  endfunction

  function automatic void push_send(int p, int side, int c, send_t s);
    queued_t q;
    q.port = p;
    q.side = side;
    q.cls  = c;
    q.item = s;
    send_all.push_back(q);
    send_count[p][side][c]++;
  endfunction

  function automatic int junk_size(int p, int side);
    return junk_count[p][side];
  endfunction

  function automatic send_t junk_pop(int p, int side);
    send_t s;
    for (int k = 0; k < junk_all.size(); k++)
      if (junk_all[k].port == p && junk_all[k].side == side) begin
        s = junk_all[k].item;
        junk_all.delete(k);
        junk_count[p][side]--;
        return s;
      end
    return s;
  endfunction

  function automatic void junk_clear(int p, int side);
    for (int k = junk_all.size() - 1; k >= 0; k--)
      if (junk_all[k].port == p && junk_all[k].side == side)
        junk_all.delete(k);
    junk_count[p][side] = 0;
  endfunction

  function automatic void push_junk(int p, int side, send_t s);
    queued_t q;
    q.port = p;
    q.side = side;
    q.cls  = 3;
    q.item = s;
    junk_all.push_back(q);
    junk_count[p][side]++;
  endfunction

  function automatic int ur_size(int p, int side);
    int n;
    n = 0;
    for (int k = 0; k < ur_all.size(); k++)
      if (ur_all[k].port == p && ur_all[k].side == side)
        n++;
    return n;
  endfunction

  function automatic void ur_clear(int p, int side);
    for (int k = ur_all.size() - 1; k >= 0; k--)
      if (ur_all[k].port == p && ur_all[k].side == side)
        ur_all.delete(k);
  endfunction

  function automatic void push_ur(int p, int side, ur_t u);
    u.port = p;
    u.side = side;
    ur_all.push_back(u);
  endfunction

  function automatic void push_job(job_t j);
    jobs.push_back(j);
  endfunction

  function automatic int cap_size(int p);
    int n;
    n = 0;
    for (int k = 0; k < cap_all.size(); k++)
      if (cap_all[k].port == p)
        n++;
    return n;
  endfunction

  function automatic capture_t cap_first(int p);
    capture_t c;
    for (int k = 0; k < cap_all.size(); k++)
      if (cap_all[k].port == p)
        return cap_all[k];
    return c;
  endfunction

  function automatic void cap_clear(int p);
    for (int k = cap_all.size() - 1; k >= 0; k--)
      if (cap_all[k].port == p)
        cap_all.delete(k);
  endfunction

  function automatic void push_capture(int p, capture_t c);
    c.port = p;
    cap_all.push_back(c);
  endfunction

  // ---------------------------------------------------------------
  // Expected counters and first-error capture
  // ---------------------------------------------------------------
  function automatic void count_event(int p, int k, bit maybe);
    if (k < 0)
      return;
    if (!maybe)
      ev_min[p][k]++;
    ev_max[p][k]++;
  endfunction

  function automatic void note_error(int p, int dir, int code, logic [127:0] hdr, bit maybe);
    capture_t c;
    count_event(p, event_of(dir, code), maybe);
    c.code  = {dir[0], code[3:0]};
    c.h0    = hdr[127:96];
    c.h1    = hdr[95:64];
    c.stamp = cycle;
    if (maybe) begin
      if (cap_size(p) == 0)
        cap_unknown[p] = 1;
    end else if (cap_size(p) == 0 || cycle - cap_first(p).stamp <= 16 || cap_loose) begin
      push_capture(p, c);
    end
  endfunction

  function automatic void clear_expected_events(int p);
    for (int k = 0; k < 16; k++) begin
      ev_min[p][k] = 0;
      ev_max[p][k] = 0;
    end
  endfunction

  // ---------------------------------------------------------------
  // Timeouts that the model knows have passed
  // ---------------------------------------------------------------
  // One expiry is handled per cycle, so every tag that may be due
  // at the same time adds a cycle to the latest expiry. A stream
  // whose oldest tag cannot be due yet is skipped until it can, and
  // every allocation or period write scans it again.
  function automatic void expire_due();
    longint period;
    longint oldest;
    logic [127:0] h;
    int     due;
    for (int p = 0; p < 4; p++) begin
      period = longint'(m.port_timeout[p]);
      if (period == 0 || expire_hold[p])
        continue;
      for (int d = 0; d < 2; d++) begin
        if (cycle < scan_from[p][d])
          continue;
        due    = 0;
        oldest = -1;
        for (int t = 0; t < TAGS; t++)
          if (m.tags[p][d][t].busy && !m.tags[p][d][t].uncertain) begin
            if (cycle - m.tags[p][d][t].launch > 3 * period - 2)
              due++;
            else if (oldest < 0 || m.tags[p][d][t].launch < oldest)
              oldest = m.tags[p][d][t].launch;
          end
        if (due == 0) begin
          scan_from[p][d] = oldest < 0 ? 64'h7FFF_FFFF_FFFF_FFFF : oldest + 3 * period - 1;
          continue;
        end
        for (int t = 0; t < TAGS; t++)
          if (m.tags[p][d][t].busy && !m.tags[p][d][t].uncertain &&
              cycle - m.tags[p][d][t].launch > 4 * period + 8 + due) begin
            h        = '0;
            h[71:64] = {m.tags[p][d][t].gen, 7'(t)};
            m.expire(p, d, t);
            note_error(p, d, ERR_TIMEOUT, h, 0);
          end
      end
    end
  endfunction

  // A tag that the bridge gives again may have timed out already
  function automatic void settle_tag(int p, int d, int index);
    longint       period;
    logic [127:0] h;
    period = longint'(m.port_timeout[p]);
    if (period == 0 || expire_hold[p] || !m.tags[p][d][index].busy || m.tags[p][d][index].uncertain)
      return;
    if (cycle - 4 - m.tags[p][d][index].launch >= 3 * period - 2) begin
      h        = '0;
      h[71:64] = {m.tags[p][d][index].gen, 7'(index)};
      m.expire(p, d, index);
      note_error(p, d, ERR_TIMEOUT, h, 0);
    end
  endfunction

  // A completion whose check may meet the timeout of its tag
  function automatic bit timeout_race(int p, int d, int index, longint stamp);
    longint period;
    longint launch;
    period = longint'(m.port_timeout[p]);
    launch = m.tags[p][d][index].launch;
    if (period == 0 || !m.tags[p][d][index].busy || m.tags[p][d][index].uncertain)
      return 0;
    return stamp + race_window >= launch + 3 * period - 2;
  endfunction

  // ---------------------------------------------------------------
  // Edge dropped by its partner
  // ---------------------------------------------------------------
  // Headers already launched toward the edge are lost, queued ones
  // leave after it comes up. Which is which is not known here, so
  // every outstanding header becomes optional, and the losses are
  // held to six per drop, the launches that can be in flight. A
  // header still queued at one drop may be lost at the next, so the
  // allowance adds up over the drops of an edge.
  function automatic void cut_edge(int p, int side);
    int index;
    cut_seq++;
    cut_budget[p][side] += 6;
    foreach (exp_all[i])
      if (exp_all[i].port == p && exp_all[i].side == side && !exp_all[i].pred.maybe) begin
        exp_all[i].pred.maybe = 1;
        exp_all[i].cut        = cut_seq;
        ev_min[p][side == 1 ? EV_IG_SENT : EV_EG_SENT]--;
        if (exp_all[i].cls == 2 && exp_all[i].pred.final_cpl) begin
          index = exp_all[i].pred.tag_index;
          m.tags[p][side == 1 ? DIR_EG : DIR_IG][index].freeing = 0;
          m.tags[p][side == 1 ? DIR_EG : DIR_IG][index].free_at = cycle + 1000;
        end
      end
    foreach (ur_all[i])
      if (ur_all[i].port == p && ur_all[i].side == side && !ur_all[i].maybe) begin
        ur_all[i].maybe = 1;
        ev_min[p][side == 0 ? EV_UR_SOUTH : EV_UR_NORTH]--;
      end
  endfunction

  function automatic void cut_loss(expect_t x);
    int index;
    int d;
    cut_total++;
    cut_budget[x.port][x.side]--;
    if (cut_budget[x.port][x.side] < 0)
      fail($sformatf("port %0d side %0d: more headers lost than six for each edge drop",
                     x.port, x.side));
    d = x.side == 1 ? DIR_IG : DIR_EG;
    if (x.cls == 1)
      ghost[x.port][d] = 1;
    if (x.cls == 2 && x.pred.final_cpl) begin
      index = x.pred.tag_index;
      m.tags[x.port][1 - d][index].free_at = cycle + 5;
    end
  endfunction

  // ---------------------------------------------------------------
  // Tag pick: free message timing and lowest free index
  // ---------------------------------------------------------------
  function automatic string tag_timing(int p, int d, int index, longint launch);
    tag_t t;
    t = m.tags[p][d][index];
    if (!t.uncertain && t.freeing)
      return $sformatf("tag %0d given before its final completion was checked", index);
    if (!t.uncertain && t.free_seen != 0 && launch < t.free_seen)
      return $sformatf("tag %0d launched at cycle %0d, less than three cycles after the check of its final completion at %0d",
                       index, launch, t.free_seen - 3);
    if (!lowest_on || ghost[p][d] || fail_np_open[p][d] || launch < blind_until[p][d])
      return "";
    lowest_checks++;
    for (int j = 0; j < index; j++) begin
      t = m.tags[p][d][j];
      if (!t.busy && !t.quarantine && !t.uncertain && !t.freeing && t.free_at + 3 <= launch)
        return $sformatf("tag %0d given at cycle %0d while tag %0d was free since cycle %0d",
                         index, launch, j, t.free_at);
    end
    return "";
  endfunction

  // ---------------------------------------------------------------
  // Prediction under a table write that has not landed yet
  // ---------------------------------------------------------------
  function automatic pred_t predict_new(int p, int side, int cls, logic [191:0] word);
    pred_t  r;
    pred_t  r_in;
    pred_t  r_eg;
    tag_t   saved [2][TAGS];
    idmap_t ig_old;
    idmap_t eg_old;
    att_t   att_old;
    bit     ig_known;
    bit     eg_known;
    bit     att_known;
    saved     = m.tags[p];
    ig_old    = m.ig_map[p][either_index];
    eg_old    = m.eg_map[p][either_index];
    att_old   = m.att[p][either_index];
    ig_known  = m.ig_map_known[p][either_index];
    eg_known  = m.eg_map_known[p][either_index];
    att_known = m.att_known[p][either_index];
    m.table_write(4'(1 << p), either_target, either_index, either_data);
    if (side == 0)
      r_in = m.ingress(p, cls, word[159:32], word[31:0]);
    else
      r_eg = m.egress(p, cls, word);
    r = side == 0 ? r_in : r_eg;
    m.tags[p]                        = saved;
    m.ig_map[p][either_index]        = ig_old;
    m.eg_map[p][either_index]        = eg_old;
    m.att[p][either_index]           = att_old;
    m.ig_map_known[p][either_index]  = ig_known;
    m.eg_map_known[p][either_index]  = eg_known;
    m.att_known[p][either_index]     = att_known;
    return r;
  endfunction

  // ---------------------------------------------------------------
  // Copy of a final completion at the table write of its tag
  // ---------------------------------------------------------------
  // The copy is dropped or forwarded with the next request's entry,
  // depending on the edge of the write, which is known only once that
  // request has left. Both outcomes stay open here and the test
  // settles them afterwards.
  function automatic void on_dup_send(int p, int side, send_t s, longint stamp);
    expect_t x;
    dup_armed = 0;
    dup_stamp = stamp;
    count_event(p, side == 0 ? EV_IG_CPLDROP : EV_EG_CPLDROP, 1);
    if (!dup_alt_on)
      return;
    x.pred       = dup_alt;
    x.pred.maybe = 1;
    x.stamp      = stamp;
    x.cut        = 0;
    x.alt_on     = 0;
    x.source     = s.word;
    x.source_cls = s.cls;
    push_exp(p, 1 - side, 2, x);
    count_event(p, side == 0 ? EV_IG_SENT : EV_EG_SENT, 1);
  endfunction

  // ---------------------------------------------------------------
  // Prediction of a header that the bench sends
  // ---------------------------------------------------------------
  function automatic void on_send(int p, int side, send_t s, longint stamp);
    pred_t        r;
    pred_t        r_in;
    pred_t        r_eg;
    expect_t      x;
    ur_t          u;
    logic [127:0] hdr;
    int           tag_dir;
    int           index;
    bit           race;

    hdr     = s.word[159:32];
    tag_dir = 1 - side;
    if (verbose)
      $display("%0d send port %0d side %0d class %0d %s", stamp, p, side, s.cls, hex192(s.word));
    index   = int'(hdr[76:70]);
    race    = 0;
    sent_stamp[p][side] = stamp;

    if (dup_armed && p == dup_port && side == dup_side && s.cls == 2 && s.word == dup_word) begin
      on_dup_send(p, side, s, stamp);
      return;
    end

    if (s.raw) begin
      count_event(p, side == 0 ? EV_IG_SENT : EV_EG_SENT, 0);
      return;
    end

    if (s.cls == 2 && type_class(hdr[127:120]) == 2 && m.port_enable[p] && !expire_hold[p])
      race = timeout_race(p, tag_dir, index, stamp);

    // Separate targets: an if-else of two calls into one wide variable
    // is turned into a select that makes both calls.
    m.unknown_read = 0;
    if (side == 0)
      r_in = m.ingress(p, s.cls, hdr, s.word[31:0]);
    else
      r_eg = m.egress(p, s.cls, s.word);
    r = side == 0 ? r_in : r_eg;
    if (verbose)
      $display("      predicted code %0d maybe %0d", r.code, r.maybe);
    if (m.unknown_read)
      fail({"bench reads an entry it never wrote: ", m.unknown_what});
    if (live_loose && p == live_port && side == live_side && s.cls == 2 && !hdr[68]) begin
      r.maybe = 1;
      count_event(p, side == 0 ? EV_IG_CPLDROP : EV_EG_CPLDROP, 1);
    end

    if (race && verbose)
      $display("      race: period %0d launch %0d stamp %0d", m.port_timeout[p],
               m.tags[p][tag_dir][index].launch, stamp);
    if (race) begin
      // Either outcome is allowed; the tag leaves the model's view.
      r.maybe = 1;
      count_event(p, side == 0 ? EV_IG_SENT : EV_EG_SENT, 1);
      count_event(p, side == 0 ? EV_IG_CPLDROP : EV_EG_CPLDROP, 1);
      count_event(p, side == 0 ? EV_EG_TIMEOUT : EV_IG_TIMEOUT, 1);
      cap_unknown[p] = 1;
      m.tags[p][tag_dir][index].busy      = 0;
      m.tags[p][tag_dir][index].uncertain = 1;
      if (r.code == ERR_NONE) begin
        x.pred       = r;
        x.stamp      = stamp;
        x.cut        = 0;
        x.alt_on     = 0;
        x.source     = s.word;
        x.source_cls = s.cls;
        push_exp(p, 1 - side, s.cls, x);
      end
      return;
    end

    x.cut        = 0;
    x.alt_on     = 0;
    x.source     = s.word;
    x.source_cls = s.cls;
    if (either_on[p][1 - side] && s.cls != 2) begin
      x.alt    = predict_new(p, side, s.cls, s.word);
      x.alt_on = 1;
      if (x.alt.code != r.code)
        fail($sformatf("bench case: table write changes the outcome of a waiting header, codes %0d and %0d",
                       r.code, x.alt.code));
    end
    if (s.cls == 1 && (r.code != ERR_NONE || r.maybe)) begin
      fail_np_open[p][side]  = 1;
      fail_np_stamp[p][side] = stamp;
    end

    if (r.is_cpl && r.maybe && r.code == ERR_NONE) begin
      count_event(p, side == 0 ? EV_IG_CPLDROP : EV_EG_CPLDROP, 1);
      cap_unknown[p] = 1;
    end

    if (r.code == ERR_NONE) begin
      x.pred  = r;
      x.stamp = stamp;
      push_exp(p, 1 - side, s.cls, x);
      count_event(p, side == 0 ? EV_IG_SENT : EV_EG_SENT, r.maybe);
      if (r.is_cpl && r.final_cpl)
        m.late(p, tag_dir, index, hdr[77]);
    end else begin
      note_error(p, side, r.code, hdr, r.maybe);
      if (r.is_cpl && hdr[68] && (r.code == ERR_IDMAP || r.code == ERR_CPL_UNEXP ||
                                  r.code == ERR_CPL_MISMATCH))
        m.late(p, tag_dir, index, hdr[77]);
      if (r.ur) begin
        u.requester = r.ur_requester;
        u.tag       = r.ur_tag;
        u.dst       = r.ur_dst;
        u.stamp     = stamp;
        u.maybe     = 0;
        push_ur(p, side, u);
        count_event(p, side == 0 ? EV_UR_SOUTH : EV_UR_NORTH, 0);
        count_event(p, side == 0 ? EV_EG_SENT : EV_IG_SENT, 1);
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // Check of a header that leaves the bridge
  // ---------------------------------------------------------------
  function automatic bit ur_match(int p, int side, int cls, logic [191:0] word);
    logic [127:0] h;
    h = word[159:32];
    for (int i = 0; i < ur_all.size(); i++) begin
      if (ur_all[i].port != p || ur_all[i].side != side)
        continue;
      if (h[95:80] != ur_all[i].requester || h[79:70] != ur_all[i].tag)
        continue;
      if (cls != 2 || h[127:120] != 8'h0A || h[119:110] != 10'd0 || h[68] != 1'b1 ||
          h[47:36] != 12'd4)
        fail($sformatf("port %0d side %0d: unsupported request completion fields %s",
                       p, side, hex192(word)));
      if (side == 1 && (word[191:184] != ur_all[i].dst ||
                        word[183:176] != m.port_domain[p] || word[175:168] != 8'h00 ||
                        word[167:166] != 2'd2 || word[165:160] != 6'd0))
        fail($sformatf("port %0d: fabric header of unsupported request completion %s, expected dst %02h src %02h",
                       p, hex192(word), ur_all[i].dst, m.port_domain[p]));
      if (ur_all[i].maybe)
        ev_min[p][side == 0 ? EV_UR_SOUTH : EV_UR_NORTH]++;
      ur_all.delete(i);
      return 1;
    end
    return 0;
  endfunction

  function automatic void check_out(int p, int side, int cls, logic [191:0] word);
    expect_t    x;
    logic [7:0] ftag;
    string      msg;
    job_t       j;
    int         parts;
    bit         old_ok;
    bit         new_ok;
    longint     launch;
    int         d;

    if (verbose)
      $display("%0d out  port %0d side %0d class %0d %s", cycle, p, side, cls, hex192(word));
    if (cls == 2 && word[141:139] == 3'd1 && ur_match(p, side, cls, word))
      return;

    forever begin
      if (failed)
        return;
      if (exp_size(p, side, cls) == 0)
        fail($sformatf("port %0d side %0d: unexpected header class %0d %s",
                       p, side, cls, hex192(word)));
      x = exp_get(p, side, cls, 0);
      old_ok = (word & x.pred.mask) == (x.pred.hdr & x.pred.mask);
      new_ok = x.alt_on && (word & x.alt.mask) == (x.alt.hdr & x.alt.mask);
      if (old_ok || new_ok)
        break;
      if (x.pred.maybe) begin
        if (x.cut != 0)
          cut_loss(x);
        exp_del(p, side, cls, 0);
        continue;
      end
      fail($sformatf("port %0d side %0d class %0d: header mismatch\n  got      %s\n  expected %s\n  differs  %s",
                     p, side, cls, hex192(word), hex192(x.pred.hdr),
                     hex192((word ^ x.pred.hdr) & x.pred.mask)));
    end
    exp_del(p, side, cls, 0);
    if (x.cut != 0)
      ev_min[p][side == 1 ? EV_IG_SENT : EV_EG_SENT]++;

    // Old or new table entry, never old after new
    if (x.alt_on && new_ok && !old_ok) begin
      switched[p][side] = 1;
      either_new++;
      x.pred = x.alt;
    end else if (x.alt_on && old_ok && !new_ok) begin
      either_old++;
      if (switched[p][side])
        fail($sformatf("port %0d side %0d: header used the old table entry after an earlier one used the new entry",
                       p, side));
    end

    // A forwarded final completion frees its tag
    if (cls == 2 && x.pred.final_cpl && (x.cut != 0 || !x.pred.maybe)) begin
      d = side == 1 ? DIR_EG : DIR_IG;
      m.tags[p][d][x.pred.tag_index].free_at = cycle;
      if (m.tags[p][d][x.pred.tag_index].freeing) begin
        m.tags[p][d][x.pred.tag_index].freeing   = 0;
        m.tags[p][d][x.pred.tag_index].free_seen = cycle;
      end
    end

    // Nothing passes an earlier posted request
    if (cls != 0)
      foreach (exp_all[i])
        if (exp_all[i].port == p && exp_all[i].side == side && exp_all[i].cls == 0 &&
            !exp_all[i].pred.maybe && exp_all[i].stamp < x.stamp)
          fail($sformatf("port %0d side %0d: class %0d header passed an earlier posted request",
                         p, side, cls));

    // Tag of a non-posted request
    if (cls == 1) begin
      if (side == 1) begin
        ftag = word[175:168];
        if (word[109:102] != ftag)
          fail($sformatf("port %0d: tag %03h does not carry fabric tag %02h",
                         p, word[111:102], ftag));
      end else begin
        ftag = word[109:102];
      end
      settle_tag(p, 1 - side, int'(ftag[6:0]));
      d      = 1 - side;
      launch = cycle - 5;
      msg    = tag_timing(p, d, int'(ftag[6:0]), launch);
      if (msg != "")
        fail($sformatf("port %0d side %0d: %s", p, side, msg));
      if (fail_np_open[p][d] && x.stamp > fail_np_stamp[p][d]) begin
        fail_np_open[p][d] = 0;
        blind_until[p][d]  = launch + 8;
      end
      msg = m.allocate(p, 1 - side, ftag, x.pred, cycle - 4, strict_alloc[p][1 - side]);
      scan_from[p][1 - side] = 0;
      if (msg != "")
        fail($sformatf("port %0d side %0d: %s", p, side, msg));
      j.port    = p;
      j.side    = side;
      j.due     = cycle + g.urange(job_min, job_max);
      j.seen    = cycle;
      j.request = word;
      if (slow_pct > 0 && g.urange(1, 100) <= slow_pct)
        j.due = cycle + 2 * longint'(m.port_timeout[p]) + g.urange(0, int'(m.port_timeout[p]) - 50);
      if (sweep_lost >= 0) begin
        sweep_req[p][side][int'(ftag[6:0])] = word;
        j.due = cycle + (int'(ftag[1:0]) == sweep_lost ? sweep_late : sweep_delay);
        push_job(j);
      end else if (lose_pct == 0 || g.urange(1, 100) > lose_pct) begin
        push_job(j);
      end
    end

    if (lat_on && int'(cycle - x.stamp) > lat_max)
      lat_max = int'(cycle - x.stamp);
    if (count_on)
      out_count[p][side]++;
  endfunction

  // ---------------------------------------------------------------
  // Completion jobs and traffic generation
  // ---------------------------------------------------------------
  function automatic void run_jobs();
    job_t  j;
    send_t s;
    int    i;
    i = 0;
    while (i < jobs.size()) begin
      j = jobs[i];
      if (j.due > cycle || hold_cpl[j.port][j.side]) begin
        i++;
        continue;
      end
      if (g.urange(1, 100) <= split_pct) begin
        s = j.side == 1 ? g.north_completion(j.port, j.request, 0)
                        : g.south_completion(j.port, j.request, 0);
        push_send(j.port, j.side, 2, s);
      end
      s = j.side == 1 ? g.north_completion(j.port, j.request, 1)
                      : g.south_completion(j.port, j.request, 1);
      push_send(j.port, j.side, 2, s);
      jobs.delete(i);
    end
  endfunction

  function automatic void generate_traffic();
    int    total;
    int    pick;
    int    cls;
    send_t s;
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++) begin
        if (!gen_on[p][side])
          continue;
        total = send_size(p, side, 0) + send_size(p, side, 1);
        if (total >= gen_depth)
          continue;
        pick = g.urange(1, gen_weight[0] + gen_weight[1]);
        cls  = pick <= gen_weight[0] ? 0 : 1;
        if (gen_errors > 0 && g.urange(1, 100) <= gen_errors)
          s = g.error_header(p, side);
        else
          s = side == 0 ? g.ig_request(p, cls) : g.eg_request(p, cls);
        push_send(p, side, s.cls, s);
      end
  endfunction

  // ---------------------------------------------------------------
  // Flush after a core reset reached every edge
  // ---------------------------------------------------------------
  function automatic void flush_all();
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++) begin
        for (int c = 0; c < 3; c++) begin
          exp_clear(p, side, c);
          send_clear(p, side, c);
        end
        ur_clear(p, side);
        junk_clear(p, side);
      end
    jobs.delete();
    m.core_reset();
    for (int p = 0; p < 4; p++) begin
      clear_expected_events(p);
      cap_clear(p);
      cap_unknown[p] = 0;
      for (int d = 0; d < 2; d++) begin
        ghost[p][d]        = 0;
        fail_np_open[p][d] = 0;
        blind_until[p][d]  = 0;
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // Per-cycle partner models and monitors
  // ---------------------------------------------------------------
  always @(posedge clk) begin : partners
    logic [2:0]   pulses;
    logic         out_valid;
    int           out_cls;
    logic [191:0] out_word;
    logic         bridge_ready;
    bit           new_up;
    logic [2:0]   drive_credit;
    logic         drive_valid;
    int           drive_cls;
    logic [191:0] drive_word;
    int           c;
    send_t        s;
    bit           all_down;

    if (bench_live) begin

      // Resets and ready levels
      rst_hist = {rst_hist[6:0], rst_n};
      // The reset synchronizer asserts at once, so the ready level
      // falls at the first edge that samples rst_n low.
      if (rst_hist[1] == 1'b0 && (s_bridge_ready != 0 || n_bridge_ready != 0))
        fail("ready level high after an edge at which rst_n was low");
      if (rst_hist == 8'hFF && (s_bridge_ready != 4'hF || n_bridge_ready != 4'hF))
        fail("ready level low long after the core reset ended");
      if (s_bridge_ready != {4{s_bridge_ready[0]}} || n_bridge_ready != {4{s_bridge_ready[0]}})
        fail($sformatf("ready levels differ: south %b north %b", s_bridge_ready, n_bridge_ready));
      if (rst_hist[1:0] == 2'b01) begin
        rst_rise_cycle = cycle;
        ready_wait     = 1;
      end

      // The edge samples rst_n high first at rst_rise_cycle, and the
      // ready level is 1 from the second cycle after that edge.
      if (s_bridge_ready[0] && ready_wait) begin
        ready_wait = 0;
        ready_rise = int'(cycle - rst_rise_cycle);
        if (ready_rise != (scan_mode ? 1 : 3))
          fail($sformatf("ready level seen %0d edges after the core reset ended, expected %0d",
                         ready_rise, scan_mode ? 1 : 3));
      end
      m.now = cycle;

      expire_due();

      // A credit for a header captured at the last edge is driven from
      // this one, the slowest return that a partner may make.
      for (int p = 0; p < 4; p++)
        for (int side = 0; side < 2; side++)
          for (int k = 0; k < 3; k++) begin
            pend[p][side][k] += stage[p][side][k];
            stage[p][side][k] = 0;
          end

      // Outputs of the cycle that just ended
      for (int p = 0; p < 4; p++)
        for (int side = 0; side < 2; side++) begin
          if (side == 0) begin
            pulses    = s_ig_credit[p*3 +: 3];
            out_valid = s_eg_valid[p];
            out_cls   = int'(s_eg_class[p*2 +: 2]);
            out_word  = {32'd0, s_eg_hdr[p*128 +: 128], s_eg_desc[p*32 +: 32]};
          end else begin
            pulses    = n_eg_credit[p*3 +: 3];
            out_valid = n_ig_valid[p];
            out_cls   = int'(n_ig_class[p*2 +: 2]);
            out_word  = n_ig_hdr[p*192 +: 192];
          end
          if (!up[p][side]) begin
            // The cycle after a partner drops its level may still carry
            // one valid or credit, which the partner does not take.
            if (grace[p][side]) begin
              grace[p][side] = 0;
              continue;
            end
            if (pulses != 3'd0)
              fail($sformatf("port %0d side %0d: credit pulse while the edge is down", p, side));
            if (out_valid)
              fail($sformatf("port %0d side %0d: valid while the edge is down", p, side));
            continue;
          end
          grace[p][side] = 0;
          if (out_valid && cycle < up_cycle[p][side] + 8)
            fail($sformatf("port %0d side %0d: header %0d cycles after the edge came up, before a new credit could be used",
                           p, side, cycle - up_cycle[p][side]));
          for (int k = 0; k < 3; k++)
            if (pulses[k]) begin
              held[p][side][k]++;
              if (held[p][side][k] > 6)
                fail($sformatf("port %0d side %0d: bridge advertised more than six class %0d credits",
                               p, side, k));
            end
          if (out_valid)
            last_out[p][side] = cycle;
          if (out_valid && order_on[p][side])
            order_log.push_back(out_cls);
          if (out_valid) begin
            if (out_cls == 3)
              fail($sformatf("port %0d side %0d: header leaves with class 3", p, side));
            if (adv[p][side][out_cls] <= 0)
              fail($sformatf("port %0d side %0d: class %0d header sent without credit",
                             p, side, out_cls));
            adv[p][side][out_cls]--;
            if (hold_ret[p][side])
              owed[p][side][out_cls]++;
            else
              stage[p][side][out_cls]++;
            if (probe_on[p][side]) begin
              probe_word[p][side] = out_word;
              probe_got[p][side]  = 1;
              probe_on[p][side]   = 0;
              if (count_on)
                out_count[p][side]++;
            end else begin
              check_out(p, side, out_cls, out_word);
            end
          end
        end

      // Edge state for the coming cycle
      all_down = 1;
      for (int p = 0; p < 4; p++)
        for (int side = 0; side < 2; side++) begin
          bridge_ready = side == 0 ? s_bridge_ready[p] : n_bridge_ready[p];
          new_up       = bridge_ready && (side == 0 ? s_tl_ready[p] : n_xbar_ready[p]);
          if (up[p][side] && !new_up) begin
            for (int k = 0; k < 3; k++) begin
              held[p][side][k] = 0;
              adv[p][side][k]  = 0;
              pend[p][side][k] = 0;
              owed[p][side][k] = 0;
              stage[p][side][k] = 0;
            end
            if (bridge_ready) begin
              grace[p][side] = 1;
              cut_edge(p, side);
            end
          end
          if (!up[p][side] && new_up) begin
            up_cycle[p][side] = cycle;
            for (int k = 0; k < 3; k++)
              pend[p][side][k] = target[p][side][k];
          end
          up[p][side] = new_up;
          if (new_up)
            all_down = 0;
        end
      if (flush_at_down && all_down) begin
        flush_at_down = 0;
        flush_all();
      end

      run_jobs();
      generate_traffic();
      if (live_on && send_size(live_port, live_side, 2) < 2) begin
        if (live_side == 0)
          s = g.south_completion(live_port, live_request, 0);
        else
          s = g.north_completion(live_port, live_request, 0);
        push_send(live_port, live_side, 2, s);
      end

      // Drives for the coming cycle
      for (int p = 0; p < 4; p++)
        for (int side = 0; side < 2; side++) begin
          drive_credit = 3'd0;
          drive_valid  = 1'b0;
          drive_cls    = 0;
          drive_word   = '0;
          if (up[p][side]) begin
            for (int k = 0; k < 3; k++)
              if (pend[p][side][k] > 0) begin
                drive_credit[k] = 1'b1;
                pend[p][side][k]--;
                adv[p][side][k]++;
              end
            if (junk_size(p, side) > 0) begin
              // Read then delete: pop_front of a struct in this loop returns zero
              s           = junk_pop(p, side);
              drive_valid = 1'b1;
              drive_cls   = 3;
              drive_word  = s.word;
            end else begin
              c = -1;
              for (int k = 2; k >= 0; k--)
                if (held[p][side][(rr[p][side] + k) % 3] > 0 &&
                    send_size(p, side, (rr[p][side] + k) % 3) > 0)
                  c = (rr[p][side] + k) % 3;
              if (c >= 0) begin
                s = send_pop(p, side, c);
                held[p][side][c]--;
                rr[p][side] = (c + 1) % 3;
                drive_valid = 1'b1;
                drive_cls   = c;
                drive_word  = s.word;
                on_send(p, side, s, cycle + 1);
              end
            end
          end else if (junk_down) begin
            drive_valid = 1'(g.rnd());
            drive_cls   = g.urange(0, 3);
            drive_word  = {g.rnd64(), g.rnd64(), g.rnd64()};
          end
          if (side == 0) begin
            s_eg_credit[p*3 +: 3] <= drive_credit;
            s_ig_valid[p]         <= drive_valid;
            s_ig_class[p*2 +: 2]  <= 2'(drive_cls);
            s_ig_hdr[p*128 +: 128] <= drive_word[159:32];
            s_ig_desc[p*32 +: 32] <= drive_word[31:0];
          end else begin
            n_ig_credit[p*3 +: 3] <= drive_credit;
            n_eg_valid[p]         <= drive_valid;
            n_eg_class[p*2 +: 2]  <= 2'(drive_cls);
            n_eg_hdr[p*192 +: 192] <= drive_word;
          end
        end
    end

    cycle = cycle + 1;
  end

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      s_tl_ready[p]   <= partner_up[p][0];
      n_xbar_ready[p] <= partner_up[p][1];
    end
  end

  // ---------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------
  function automatic bit apb_domain(logic [11:0] addr);
    return addr <= 12'h00C && addr[1:0] == 2'b00;
  endfunction

  function automatic bit core_domain(logic [11:0] addr);
    return addr[1:0] == 2'b00 &&
           (addr == 12'h010 || addr == 12'h014 || (addr >= 12'h100 && addr < 12'h200) ||
            (addr >= 12'h200 && addr < 12'h240 && addr[3:0] <= 4'h8));
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output bit aborted);
    int waits;
    int resets;
    waits   = 0;
    rdata   = '0;
    err     = 0;
    aborted = 0;
    // Drive just after the edge, sample at the edge
    @(posedge pclk);
    if (apb_abort) begin
      aborted = 1;
      return;
    end

    // Once selected, the access stays open across an APB reset until
    // apb_pready, as from a master outside the APB reset domain
    #(0.1);
    resets      = apb_resets;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #(0.1);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        rdata = apb_prdata;
        err   = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 60)
        fail($sformatf("APB access to %03h never completes", addr));
    end
    #(0.1);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    // Wait states of an access held across a reset are not counted
    if (apb_check && resets == apb_resets) begin
      if (!core_domain(addr) && (waits > (apb_first_after_reset ? 3 : 0) || err))
        fail($sformatf("APB register %03h answered after %0d wait states, error %0d",
                       addr, waits, err));
      if (core_domain(addr) && !err) begin
        if (waits < 2 || waits > 20)
          fail($sformatf("core register %03h answered after %0d wait states", addr, waits));
        if (waits > apb_core_waits_max)
          apb_core_waits_max = waits;
        if (waits < apb_core_waits_min)
          apb_core_waits_min = waits;
      end
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    bit aborted;
    apb_req_strict = 1;
    apb_access(0, addr, 32'd0, data, err, aborted);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit          err;
    bit          aborted;
    logic [31:0] unused;
    apb_req_strict = 1;
    apb_access(1, addr, data, unused, err, aborted);
  endtask

  task automatic set_data(input logic [63:0] data);
    if (data_unknown || data0_shadow != data[31:0])
      reg_write(12'h008, data[31:0]);
    if (data_unknown || data1_shadow != data[63:32])
      reg_write(12'h00C, data[63:32]);
    data_unknown = 0;
  endtask

  function automatic logic [31:0] table_word(logic [3:0] ports, logic [3:0] target,
                                             logic [7:0] index);
    return {8'd0, index, 4'd0, target, 4'd0, ports};
  endfunction

  task automatic table_write_body(input logic [3:0] ports, input logic [3:0] target,
                                  input logic [7:0] index, input logic [63:0] data);
    set_data(data);
    reg_write(12'h010, table_word(ports, target, index));
    m.table_write(ports, target, index, data);
    for (int p = 0; p < 4; p++)
      if (ports[p]) begin
        scan_from[p][0] = 0;
        scan_from[p][1] = 0;
      end
  endtask

  // ---------------------------------------------------------------
  // Register checks
  // ---------------------------------------------------------------
  task automatic events_body(input int p);
    logic [31:0] v;
    for (int k = 0; k < 16; k++) begin
      reg_read(12'h100 + 12'(64 * p + 4 * k), v);
      if (longint'(v) < ev_min[p][k] || longint'(v) > ev_max[p][k])
        fail($sformatf("port %0d event counter %0d reads %0d, expected %0d to %0d",
                       p, k, v, ev_min[p][k], ev_max[p][k]));
    end
  endtask

  task automatic check_event(input int p, input int k);
    logic [31:0] v;
    reg_read(12'h100 + 12'(64 * p + 4 * k), v);
    if (longint'(v) < ev_min[p][k] || longint'(v) > ev_max[p][k])
      fail($sformatf("port %0d event counter %0d reads %0d, expected %0d to %0d",
                     p, k, v, ev_min[p][k], ev_max[p][k]));
  endtask

  task automatic capture_body(input int p);
    logic [31:0] st;
    logic [31:0] h0;
    logic [31:0] h1;
    bit          hit;
    reg_read(12'h200 + 12'(16 * p), st);
    reg_read(12'h204 + 12'(16 * p), h0);
    reg_read(12'h208 + 12'(16 * p), h1);
    if (cap_unknown[p])
      return;
    if (cap_size(p) == 0) begin
      if (st != 32'd0)
        fail($sformatf("port %0d error capture %08h %08h %08h, expected empty", p, st, h0, h1));
      return;
    end
    hit = 0;
    foreach (cap_all[i])
      if (cap_all[i].port == p && st == {1'b1, 26'd0, cap_all[i].code} && h0 == cap_all[i].h0 &&
          h1 == cap_all[i].h1)
        hit = 1;
    if (!hit)
      fail($sformatf("port %0d error capture %08h %08h %08h, expected %08h %08h %08h",
                     p, st, h0, h1, {1'b1, 26'd0, cap_first(p).code}, cap_first(p).h0,
                     cap_first(p).h1));
  endtask

  task automatic clear_body(input logic [3:0] captures, input logic [3:0] counters);
    reg_write(12'h014, {20'd0, counters, 4'd0, captures});
    for (int p = 0; p < 4; p++) begin
      if (captures[p]) begin
        cap_clear(p);
        cap_unknown[p] = 0;
      end
      if (counters[p])
        clear_expected_events(p);
    end
  endtask

  // ---------------------------------------------------------------
  // Waiting and draining
  // ---------------------------------------------------------------
  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic int outstanding(bit with_jobs);
    int n;
    n = with_jobs ? jobs.size() : 0;
    foreach (exp_all[i])
      if (!exp_all[i].pred.maybe)
        n++;
    foreach (ur_all[i])
      if (!ur_all[i].maybe)
        n++;
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++) begin
        n += junk_size(p, side);
        for (int c = 0; c < 3; c++)
          n += send_size(p, side, c);
      end
    return n;
  endfunction

  task automatic drain_body(input int limit, input bit with_jobs);
    int waited;
    waited = 0;
    while (outstanding(with_jobs) != 0) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        for (int p = 0; p < 4; p++)
          for (int side = 0; side < 2; side++)
            for (int c = 0; c < 3; c++)
              if (send_size(p, side, c) || exp_size(p, side, c) || ur_size(p, side))
                $display("  port %0d side %0d class %0d: to send %0d, expected %0d, completions %0d, credits held %0d",
                         p, side, c, send_size(p, side, c), exp_size(p, side, c),
                         ur_size(p, side), held[p][side][c]);
        fail($sformatf("traffic does not drain within %0d cycles (%0d left, %0d jobs)",
                       limit, outstanding(with_jobs), jobs.size()));
      end
    end
    wait_cycles(30);
    foreach (exp_all[i])
      if (exp_all[i].cut != 0) begin
        wait_cycles(60);
        break;
      end
    if (outstanding(with_jobs) != 0)
      fail("traffic appeared after the drain");
    foreach (exp_all[i])
      if (exp_all[i].cut != 0)
        cut_loss(exp_all[i]);
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++) begin
        for (int c = 0; c < 3; c++)
          exp_clear(p, side, c);
        ur_clear(p, side);
      end
  endtask

  // ---------------------------------------------------------------
  // Service processes
  // ---------------------------------------------------------------
  // Each long task body runs in one process and is reached through
  // a short request task, to keep the bench quick to build.
  bit          apb_req = 0;
  bit          apb_req_strict = 0;
  bit          apb_req_write;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic [31:0] apb_rsp_rdata;
  bit          apb_rsp_err;
  bit          apb_rsp_aborted;
  bit          svc_req = 0;
  int          svc_op;
  int          svc_arg0;
  int          svc_arg1;
  logic [63:0] svc_data;
  send_t       svc_send;

  initial begin : apb_engine
    forever begin
      wait (apb_req);
      apb_transfer(apb_req_write, apb_req_addr, apb_req_wdata, apb_rsp_rdata, apb_rsp_err,
                   apb_rsp_aborted);
      if (apb_req_strict) begin
        if (apb_rsp_err || apb_rsp_aborted)
          fail($sformatf("access to %03h ended with error %0d, aborted %0d", apb_req_addr,
                         apb_rsp_err, apb_rsp_aborted));
        if (apb_req_write && apb_req_addr == 12'h008)
          data0_shadow = apb_req_wdata;
        if (apb_req_write && apb_req_addr == 12'h00C)
          data1_shadow = apb_req_wdata;
      end
      apb_req_strict = 0;
      apb_req        = 0;
    end
  end

  initial begin : service_engine
    forever begin
      wait (svc_req);
      case (svc_op)
        0: drain_body(svc_arg0, svc_arg1 != 0);
        1: events_body(svc_arg0);
        2: capture_body(svc_arg0);
        3: table_write_body(4'(svc_arg0), 4'(svc_arg1 >> 8), 8'(svc_arg1), svc_data);
        4: err_case_body(svc_arg0, svc_arg1 & 1, svc_send, svc_arg1 >> 4);
        5: clear_body(4'(svc_arg0), 4'(svc_arg1));
        default: ;
      endcase
      svc_req = 0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output bit aborted);
    apb_req_write = write;
    apb_req_addr  = addr;
    apb_req_wdata = wdata;
    apb_req       = 1;
    wait (!apb_req);
    rdata   = apb_rsp_rdata;
    err     = apb_rsp_err;
    aborted = apb_rsp_aborted;
  endtask

  task automatic service(input int op, input int arg0, input int arg1);
    svc_op   = op;
    svc_arg0 = arg0;
    svc_arg1 = arg1;
    svc_req  = 1;
    wait (!svc_req);
  endtask

  task automatic drain(input int limit, input bit with_jobs);
    service(0, limit, int'(with_jobs));
  endtask

  task automatic check_events(input int p);
    service(1, p, 0);
  endtask

  task automatic check_capture(input int p);
    service(2, p, 0);
  endtask

  task automatic table_write(input logic [3:0] ports, input logic [3:0] target,
                             input logic [7:0] index, input logic [63:0] data);
    svc_data = data;
    service(3, int'(ports), int'({target, index}));
  endtask

  task automatic err_case(input int p, input int side, input send_t s, input int code);
    svc_send = s;
    service(4, p, side | (code << 4));
  endtask

  task automatic clear_regs(input logic [3:0] captures, input logic [3:0] counters);
    service(5, int'(captures), int'(counters));
  endtask

  // Every credit is back where it started
  task automatic check_credits_idle();
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++) begin
        if (!up[p][side])
          continue;
        for (int c = 0; c < 3; c++) begin
          if (held[p][side][c] != 6)
            fail($sformatf("port %0d side %0d: %0d class %0d credits held when idle, expected 6",
                           p, side, held[p][side][c], c));
          if (!hold_ret[p][side] && adv[p][side][c] != target[p][side][c])
            fail($sformatf("port %0d side %0d: bridge holds %0d class %0d credits, advertised %0d",
                           p, side, adv[p][side][c], c, target[p][side][c]));
        end
      end
  endtask

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------
  task automatic core_reset_pulse(input int length, input real phase);
    @(posedge clk);
    #(phase);
    rst_n = 1'b0;
    core_reset_begin();
    #(2.0 * clk_half * length);
    rst_n = 1'b1;
  endtask

  function automatic void core_reset_begin();
    for (int p = 0; p < 4; p++) begin
      for (int side = 0; side < 2; side++) begin
        gen_on[p][side] = 0;
        for (int c = 0; c < 3; c++) begin
          send_clear(p, side, c);
        end
      end
    end
    foreach (exp_all[i])
      exp_all[i].pred.maybe = 1;
    jobs.delete();
    flush_at_down = 1;
  endfunction

  // The master holds an open access through the pulse. DATA0 and
  // DATA1 may then keep their contents, so both are written again
  // before the next table write.
  task automatic apb_reset_pulse(input int length, input real phase);
    #(phase);
    preset_n   = 1'b0;
    apb_abort  = 1;
    apb_resets++;
    reset_open = apb_psel;
    pready_in_reset = 0;
    data0_kept = data0_shadow;
    data1_kept = data1_shadow;
    if (apb_psel)
      data_unknown = 1;
    data0_shadow = 32'd0;
    data1_shadow = 32'd0;
    #(2.0 * pclk_half * length);
    preset_n  = 1'b1;
    apb_abort = 0;
    reset_held = reset_open && !pready_in_reset;
  endtask

  // An access that ends inside the pulse leaves apb_psel 0 for the rest of it
  always @(posedge pclk)
    if (!preset_n && apb_pready)
      pready_in_reset = 1;

  task automatic wait_core_up();
    logic [31:0] v;
    int          tries;
    tries = 0;
    do begin
      reg_read(12'h004, v);
      tries++;
      if (tries > 50)
        fail("STATUS never shows the core out of reset");
    end while (v[0] == 1'b0);
  endtask

  // ---------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------
  function automatic logic [63:0] map_data(bit valid, logic [7:0] domain, logic [7:0] bus);
    return {32'd0, valid, 15'd0, domain, bus};
  endfunction

  function automatic logic [63:0] att_data(logic [51:0] offset, bit valid, logic [7:0] domain);
    return {offset, valid, 3'd0, domain};
  endfunction

  function automatic logic [63:0] port_data(bit enable, logic [7:0] domain, logic [23:0] timeout);
    return {16'd0, timeout, 8'd0, domain, 7'd0, enable};
  endfunction

  task automatic write_windows(input logic [3:0] ports);
    table_write(ports, 3, 0, 64'h0000_0001_0000_0ABC);
    table_write(ports, 4, 0, 64'h0000_0001_01FF_F123);
    table_write(ports, 5, 0, {55'd0, 1'b1, 2'd0, 6'd20});
    table_write(ports, 3, 1, 64'h0000_0002_0000_0000);
    table_write(ports, 4, 1, 64'h0000_0002_0000_2FFF);
    table_write(ports, 5, 1, {55'd0, 1'b1, 2'd0, 6'd12});
    table_write(ports, 3, 3, 64'h0000_0002_0000_0000);
    table_write(ports, 4, 3, 64'h0000_0002_0000_4FFF);
    table_write(ports, 5, 3, {55'd0, 1'b1, 2'd0, 6'd12});
    table_write(ports, 3, 2, 64'h0000_0003_0000_0000);
    table_write(ports, 4, 2, 64'h0000_0003_0000_0FFF);
    table_write(ports, 5, 2, {55'd0, 1'b0, 2'd0, 6'd12});
  endtask

  task automatic enable_ports(input logic [3:0] ports, input logic [23:0] timeout);
    for (int p = 0; p < 4; p++)
      if (ports[p])
        table_write(4'(1 << p), 6, 0, port_data(1, 8'h20 + 8'(p), timeout));
  endtask

  task automatic base_config(input logic [23:0] timeout);
    table_write(4'hF, 0, 8'h01, map_data(1, 8'h31, 8'h81));
    table_write(4'hF, 0, 8'h02, map_data(1, 8'h33, 8'hC3));
    table_write(4'hF, 0, 8'h7E, map_data(1, 8'h35, 8'h7E));
    table_write(4'hF, 0, 8'h05, map_data(0, 8'h33, 8'h85));
    for (int p = 0; p < 4; p++)
      table_write(4'(1 << p), 0, 8'h03, map_data(1, 8'h40 + 8'(p), 8'h10 + 8'(p * 17)));
    table_write(4'hF, 1, 8'h90, map_data(1, 8'h50, 8'h09));
    table_write(4'hF, 1, 8'h91, map_data(1, 8'h51, 8'h0A));
    table_write(4'hF, 1, 8'h92, map_data(0, 8'h50, 8'h0B));
    table_write(4'hF, 1, 8'hA0, map_data(1, 8'h60, 8'h1A));
    table_write(4'hF, 1, 8'hA1, map_data(1, 8'h61, 8'h1B));
    table_write(4'hF, 1, 8'hA2, map_data(1, 8'h62, 8'h1C));
    table_write(4'hF, 1, 8'hA3, map_data(1, 8'h60, 8'h1D));
    table_write(4'hF, 2, 0,   att_data(52'h00000_0012_3450, 1, 8'h60));
    table_write(4'hF, 2, 1,   att_data(52'hFFFFF_FFFF_0000, 1, 8'h61));
    table_write(4'hF, 2, 2,   att_data(52'h0F0F0_F0F0_F0F0, 1, 8'h60));
    table_write(4'hF, 2, 64,  att_data(52'h12345_6789_ABCD, 1, 8'h61));
    table_write(4'hF, 2, 65,  att_data(52'h0000F_0000_0000, 0, 8'h60));
    table_write(4'hF, 2, 66,  att_data(52'h00000_0000_0000, 1, 8'h60));
    table_write(4'hF, 2, 195, att_data(52'h00000_0000_0001, 1, 8'h61));
    table_write(4'hF, 2, 196, att_data(52'h80000_0000_0000, 1, 8'h60));
    write_windows(4'hF);
    enable_ports(4'hF, timeout);
  endtask

  task automatic set_targets(input int credits);
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++)
        for (int c = 0; c < 3; c++)
          target[p][side][c] = credits;
  endtask

  task automatic traffic(input bit on);
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++)
        gen_on[p][side] = on;
  endtask

  // Sends one header and waits until it has been seen through
  task automatic send_one(input int p, input int side, input send_t s, input int settle);
    if (s.cls == 3)
      push_junk(p, side, s);
    else
      push_send(p, side, s.cls, s);
    wait_cycles(settle);
  endtask

  // Expected outcome of a single header, for the bench's own check
  function automatic int predict_code(int p, int side, send_t s);
    pred_t r;
    pred_t r_in;
    pred_t r_eg;
    tag_t  saved [2][TAGS];
    saved = m.tags[p];
    m.unknown_read = 0;
    if (side == 0)
      r_in = m.ingress(p, s.cls, s.word[159:32], s.word[31:0]);
    else
      r_eg = m.egress(p, s.cls, s.word);
    r = side == 0 ? r_in : r_eg;
    m.tags[p] = saved;
    return r.code;
  endfunction

  task automatic expect_code(input int p, input int side, input send_t s, input int code);
    int got;
    got = predict_code(p, side, s);
    if (got != code)
      fail($sformatf("bench case on port %0d side %0d predicts code %0d, meant %0d", p, side, got, code));
  endtask

  // ---------------------------------------------------------------
  // Test helpers
  // ---------------------------------------------------------------
  bit           fork_done = 0;
  send_t        tmp_send;
  bit           fork_err;
  bit           fork_aborted;

  function automatic job_t take_job(int p, int side);
    job_t j;
    foreach (jobs[i])
      if (jobs[i].port == p && jobs[i].side == side) begin
        j = jobs[i];
        jobs.delete(i);
        return j;
      end
    fail($sformatf("no outstanding request on port %0d side %0d", p, side));
    return j;
  endfunction

  function automatic int job_count(int p, int side);
    int n;
    n = 0;
    foreach (jobs[i])
      if (jobs[i].port == p && jobs[i].side == side)
        n++;
    return n;
  endfunction

  task automatic wait_jobs(input int p, input int side, input int n);
    int waited;
    waited = 0;
    while (job_count(p, side) < n) begin
      wait_cycles(1);
      waited++;
      if (waited > 400)
        fail($sformatf("port %0d side %0d: %0d requests seen, %0d expected",
                       p, side, job_count(p, side), n));
    end
  endtask

  task automatic release_returns(input int p, input int side);
    hold_ret[p][side] = 0;
    for (int c = 0; c < 3; c++) begin
      pend[p][side][c] += owed[p][side][c];
      owed[p][side][c] = 0;
    end
  endtask

  task automatic table_access_fork(input logic [31:0] word);
    logic [31:0] unused;
    fork_done = 0;
    fork
      begin
        apb_access(1, 12'h010, word, unused, fork_err, fork_aborted);
        fork_done = 1;
      end
    join_none
  endtask

  // Sends a raw posted request on side 0 and returns the next north header
  task automatic probe(input int p, input send_t s, output logic [191:0] word);
    int waited;
    s.raw            = 1;
    probe_got[p][1]  = 0;
    probe_on[p][1]   = 1;
    push_send(p, 0, s.cls, s);
    waited = 0;
    while (!probe_got[p][1]) begin
      wait_cycles(1);
      waited++;
      if (waited > 200)
        fail($sformatf("port %0d: probe request never left north", p));
    end
    word = probe_word[p][1];
  endtask

  function automatic send_t att2_request(int p);
    send_t s;
    s.word = {32'd0, g.request_hdr(8'h60, 8'h01, 64'h0000_0001_0020_0000 | (g.rnd64() & 64'hFFFFC)), g.rnd()};
    s.cls  = 0;
    s.raw  = 0;
    return s;
  endfunction

  // 0: old entry, 1: new entry, -1: neither
  function automatic int att2_outcome(int p, send_t s, logic [191:0] word, att_t old_v, att_t new_v);
    pred_t r;
    att_t  saved;
    int    result;
    saved  = m.att[p][2];
    result = -1;
    m.att[p][2] = old_v;
    r = m.ingress(p, 0, s.word[159:32], s.word[31:0]);
    if (r.code == ERR_NONE && word == r.hdr)
      result = 0;
    m.att[p][2] = new_v;
    r = m.ingress(p, 0, s.word[159:32], s.word[31:0]);
    if (r.code == ERR_NONE && word == r.hdr)
      result = 1;
    m.att[p][2] = saved;
    return result;
  endfunction

  task automatic check_all_registers();
    for (int p = 0; p < 4; p++) begin
      check_events(p);
      check_capture(p);
    end
  endtask

  task automatic err_case_body(input int p, input int side, input send_t s, input int code);
    clear_body(4'(1 << p), 4'd0);
    expect_code(p, side, s, code);
    send_one(p, side, s, 30);
    drain_body(300, 1);
    capture_body(p);
  endtask

  // ---------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------
  task automatic test_workload();
    real rate;
    real least;

    base_config(24'd2000);

    // Quiet phase, one header at a time
    split_pct = 0;
    lat_on    = 1;
    for (int p = 0; p < 4; p++) begin
      hold_cpl[p][0] = 1;
      hold_cpl[p][1] = 1;
      tmp_send = g.ig_request(p, 0);
      send_one(p, 0, tmp_send, 20);
      tmp_send = g.ig_request(p, 1);
      send_one(p, 0, tmp_send, 20);
      tmp_send = g.eg_request(p, 0);
      send_one(p, 1, tmp_send, 20);
      tmp_send = g.eg_request(p, 1);
      send_one(p, 1, tmp_send, 20);
      hold_cpl[p][1] = 0;
      wait_cycles(40);
      hold_cpl[p][0] = 0;
      wait_cycles(40);
    end
    drain(300, 1);
    lat_on = 0;
    $display("FIGURE latency_cycles %0d", lat_max);

    // Line rate on every stream
    split_pct  = 25;
    gen_depth  = 6;
    gen_weight = '{3, 2, 0};
    traffic(1);
    wait_cycles(600);
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++)
        out_count[p][side] = 0;
    count_on = 1;
    wait_cycles(3000);
    count_on = 0;
    traffic(0);
    drain(3000, 1);

    least = 2.0;
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++) begin
        rate = real'(out_count[p][side]) / 3000.0;
        $display("stream port %0d %s: %0d headers in 3000 cycles", p,
                 side == 1 ? "south to north" : "north to south", out_count[p][side]);
        if (rate < least)
          least = rate;
      end
    $display("FIGURE headers_per_cycle %0.4f", least);

    check_credits_idle();
    check_all_registers();

    // Reads alone at line rate, one direction at a time. Each read
    // needs room in the response queue at its launch end, which an
    // empty queue always has.
    split_pct  = 0;
    gen_weight = '{0, 1, 0};
    for (int side = 0; side < 2; side++) begin
      for (int p = 0; p < 4; p++)
        gen_on[p][side] = 1;
      wait_cycles(300);
      for (int p = 0; p < 4; p++)
        out_count[p][1 - side] = 0;
      count_on = 1;
      wait_cycles(1000);
      count_on = 0;
      traffic(0);
      drain(3000, 1);
      for (int p = 0; p < 4; p++) begin
        rate = real'(out_count[p][1 - side]) / 1000.0;
        $display("reads port %0d %s: %0d in 1000 cycles", p,
                 side == 0 ? "south to north" : "north to south", out_count[p][1 - side]);
        if (rate < 0.95)
          fail($sformatf("port %0d: reads alone reach %0.3f headers per cycle, expected 1",
                         p, rate));
      end
    end
    check_credits_idle();
    check_all_registers();
  endtask

  // ---------------------------------------------------------------
  // Error codes, counters and first-error capture
  // ---------------------------------------------------------------
  task automatic test_errors();
    send_t s;
    job_t  j;

    base_config(24'd0);
    split_pct = 0;
    job_min   = 2;
    job_max   = 6;
    check_capture(0);

    // Ingress errors, one at a time
    s = g.ig_request(0, 0); s.word[159:152] = 8'h30;                err_case(0, 0, s, ERR_UNSUPPORTED);
    s = g.ig_request(1, 1); s.word[159:152] = 8'h7F;                err_case(1, 0, s, ERR_UNSUPPORTED);
    s = g.ig_request(2, 0); s.cls = 1;                              err_case(2, 0, s, ERR_CLASS);
    s = g.ig_request(3, 1); s.cls = 0;                              err_case(3, 0, s, ERR_CLASS);
    s = g.south_completion(0, {g.rnd64(), g.rnd64(), g.rnd64()}, 1); s.cls = 1;
    err_case(0, 0, s, ERR_CLASS);
    s = g.ig_request(1, 0); s.word[95:32] = 64'h0000_0003_0000_0010; err_case(1, 0, s, ERR_NO_WINDOW);
    s = g.ig_request(2, 1); s.word[95:32] = 64'h0000_0000_FFFF_FFFC; err_case(2, 0, s, ERR_NO_WINDOW);
    s = g.ig_request(3, 0); s.word[127:120] = 8'h05;                err_case(3, 0, s, ERR_IDMAP);
    s = g.ig_request(0, 1); s.word[127:120] = 8'h05;                err_case(0, 0, s, ERR_IDMAP);
    s = g.ig_request(1, 1); s.word[95:32] = 64'h0000_0002_0000_1040; err_case(1, 0, s, ERR_ATT);
    s = g.ig_request(2, 0); s.word[95:32] = 64'h0000_0002_0000_1FFC; err_case(2, 0, s, ERR_ATT);
    s = g.ig_request(3, 1); s.word[127:120] = 8'h05; s.word[95:32] = 64'h0000_0002_0000_5000;
    err_case(3, 0, s, ERR_NO_WINDOW);
    s = g.south_completion(0, {g.rnd64(), g.rnd64(), g.rnd64()}, 1); s.word[95:88] = 8'h05;
    err_case(0, 0, s, ERR_IDMAP);
    s = g.south_completion(1, {g.rnd64(), g.rnd64(), g.rnd64()}, 1); s.word[111:102] = 10'h005;
    err_case(1, 0, s, ERR_CPL_UNEXP);

    // Egress errors
    s = g.eg_request(2, 0); s.word[159:152] = 8'h2B;                err_case(2, 1, s, ERR_UNSUPPORTED);
    s = g.eg_request(3, 0); s.cls = 1;                              err_case(3, 1, s, ERR_CLASS);
    s = g.eg_request(0, 0); s.word[127:120] = 8'h92; s.word[183:176] = 8'h50;
    err_case(0, 1, s, ERR_IDMAP);
    s = g.eg_request(1, 1); s.word[127:120] = 8'h92; s.word[183:176] = 8'h50;
    err_case(1, 1, s, ERR_IDMAP);
    s = g.eg_request(2, 1); s.word[127:120] = 8'h90; s.word[183:176] = 8'h51;
    err_case(2, 1, s, ERR_IDMAP);
    s = g.north_completion(3, {8'h60, 8'h25, 16'h0, 32'h0, 16'h1234, 10'h003, 102'h0}, 1);
    err_case(3, 1, s, ERR_CPL_UNEXP);

    // Completer check of a read sent north
    hold_cpl[0][1] = 1;
    s = g.ig_request(0, 1);
    s.word[95:32] = 64'h0000_0001_0000_0100;
    send_one(0, 0, s, 5);
    wait_jobs(0, 1, 1);
    j = take_job(0, 1);
    s = g.north_completion(0, j.request, 1);
    s.word[183:176] = 8'h62;
    s.word[95:88]   = 8'hA2;
    err_case(0, 1, s, ERR_CPL_MISMATCH);
    s = g.north_completion(0, j.request, 1);
    s.word[183:176] = 8'h60;
    s.word[95:88]   = 8'hA2;
    err_case(0, 1, s, ERR_IDMAP);
    tmp_send = g.north_completion(0, j.request, 1);
    send_one(0, 1, tmp_send, 20);
    hold_cpl[0][1] = 0;
    drain(200, 1);

    // Disabled port, both directions, answered from its own edge
    table_write(4'b0100, 6, 0, port_data(0, 8'h22, 24'd0));
    tmp_send = g.ig_request(2, 0);
    err_case(2, 0, tmp_send, ERR_DISABLED);
    tmp_send = g.ig_request(2, 1);
    err_case(2, 0, tmp_send, ERR_DISABLED);
    tmp_send = g.eg_request(2, 0);
    err_case(2, 1, tmp_send, ERR_DISABLED);
    tmp_send = g.eg_request(2, 1);
    err_case(2, 1, tmp_send, ERR_DISABLED);
    s = g.south_completion(2, {g.rnd64(), g.rnd64(), g.rnd64()}, 1);
    err_case(2, 0, s, ERR_DISABLED);
    s = g.north_completion(2, {8'h60, 8'h25, 16'h0, 32'h0, 16'h1234, 10'h003, 102'h0}, 1);
    err_case(2, 1, s, ERR_DISABLED);
    table_write(4'b0100, 6, 0, port_data(1, 8'h22, 24'd0));

    // Class 3 is ignored and takes no credit
    s = g.ig_request(3, 0); s.cls = 3;
    send_one(3, 0, s, 10);
    s = g.eg_request(3, 1); s.cls = 3;
    send_one(3, 1, s, 10);
    drain(200, 1);
    check_credits_idle();
    check_all_registers();

    // Errors at line rate on every port, one port disabled
    table_write(4'b1000, 6, 0, port_data(0, 8'h23, 24'd0));
    gen_errors = 40;
    gen_weight = '{1, 1, 0};
    gen_depth  = 6;
    split_pct  = 25;
    traffic(1);
    wait_cycles(500);
    traffic(0);
    drain(2000, 1);
    check_credits_idle();
    check_all_registers();

    // Selective clear of captures and counters
    clear_regs(4'b0100, 4'b1010);
    check_all_registers();

    // Traffic continues once the port is enabled again
    table_write(4'b1000, 6, 0, port_data(1, 8'h23, 24'd0));
    gen_errors = 0;
    traffic(1);
    wait_cycles(300);
    traffic(0);
    drain(2000, 1);
    check_credits_idle();
    check_all_registers();

    // Every port disabled under posted traffic, so that both disabled
    // counters of each port pass bit 9
    clear_regs(4'h0, 4'hF);
    table_write(4'hF, 6, 0, port_data(0, 8'h20, 24'd0));
    gen_weight = '{1, 0, 0};
    traffic(1);
    wait_cycles(600);
    traffic(0);
    drain(2000, 1);
    for (int p = 0; p < 4; p++) begin
      if (ev_min[p][EV_IG_DISABLED] < 512 || ev_min[p][EV_EG_DISABLED] < 512)
        fail($sformatf("bench case: port %0d saw %0d and %0d disabled headers, meant 512", p,
                       ev_min[p][EV_IG_DISABLED], ev_min[p][EV_EG_DISABLED]));
      check_event(p, EV_IG_DISABLED);
      check_event(p, EV_EG_DISABLED);
    end
    enable_ports(4'hF, 24'd0);
    check_credits_idle();
  endtask

  // ---------------------------------------------------------------
  // Tags: restore, completer check, timeouts, exhaustion, release
  // ---------------------------------------------------------------
  task automatic two_timeouts(input int p, input int side);
    // side is the edge where the requests leave; completions come back on it
    int    from;
    job_t  a;
    job_t  b;
    job_t  c;
    job_t  d;
    send_t s;
    from = 1 - side;
    strict_alloc[p][from] = 1;
    hold_cpl[p][side]     = 1;
    clear_regs(4'(1 << p), 4'(1 << p));

    send_one(p, from, from == 0 ? g.ig_request(p, 1) : g.eg_request(p, 1), 5);
    wait_jobs(p, side, 1);
    a = take_job(p, side);
    wait_cycles(4 * 32 + 20);
    send_one(p, from, from == 0 ? g.ig_request(p, 1) : g.eg_request(p, 1), 5);
    wait_jobs(p, side, 1);
    b = take_job(p, side);
    wait_cycles(4 * 32 + 20);

    // Tag 0 is now held back, so the next read gets tag 1
    send_one(p, from, from == 0 ? g.ig_request(p, 1) : g.eg_request(p, 1), 5);
    wait_jobs(p, side, 1);
    c = take_job(p, side);
    s = side == 1 ? g.north_completion(p, a.request, 1) : g.south_completion(p, a.request, 1);
    send_one(p, side, s, 12);
    send_one(p, from, from == 0 ? g.ig_request(p, 1) : g.eg_request(p, 1), 5);
    wait_jobs(p, side, 1);
    d = take_job(p, side);
    s = side == 1 ? g.north_completion(p, b.request, 1) : g.south_completion(p, b.request, 1);
    send_one(p, side, s, 5);
    send_one(p, side, side == 1 ? g.north_completion(p, d.request, 1) : g.south_completion(p, d.request, 1), 2);
    send_one(p, side, side == 1 ? g.north_completion(p, c.request, 1) : g.south_completion(p, c.request, 1), 2);
    drain(300, 1);
    hold_cpl[p][side]     = 0;
    strict_alloc[p][from] = 0;
    check_events(p);
    check_capture(p);
  endtask

  // Report of a lone timeout. Every port launches reads on tags 0 to
  // k of one stream and answers all but tag k, so that tag k's
  // timeout is the port's only error and its first-error capture must
  // hold exactly that report: code 9 of the stream's direction and
  // ERRH1 bits 7:0 equal to {generation, tag}, all other header bits
  // 0. The second round takes tag k again in the other generation.
  // k is 8'h55 or 8'h2A by port and direction, so that on each port
  // the two directions set every tag bit both ways.
  localparam int REPORT_PERIOD = 128;

  function automatic int report_tag(int p, int from);
    return (p + from) % 2 == 0 ? 'h55 : 'h2A;
  endfunction

  task automatic report_round(input int from, input int round, output job_t kept [4]);
    int    side;
    int    k;
    int    found;
    job_t  j;
    logic [31:0] want;
    side = 1 - from;
    clear_regs(4'hF, 4'hF);
    for (int i = 0; i <= 'h55; i++)
      for (int p = 0; p < 4; p++)
        if (i <= report_tag(p, from)) begin
          tmp_send = from == 0 ? g.ig_request(p, 1) : g.eg_request(p, 1);
          push_send(p, from, 1, tmp_send);
        end
    for (int p = 0; p < 4; p++) begin
      k = report_tag(p, from);
      wait_jobs(p, side, k + 1);
      found = 0;
      for (int i = 0; i <= k; i++) begin
        j = take_job(p, side);
        if (job_tag(j) == k) begin
          kept[p] = j;
          found++;
        end else begin
          tmp_send = answer(p, j);
          push_send(p, side, 2, tmp_send);
        end
      end
      if (found != 1)
        fail($sformatf("bench case: port %0d side %0d round %0d: tag %02h seen %0d times",
                       p, side, round, k, found));
    end

    // Tag k times out between three and four periods after its launch
    wait_cycles(4 * REPORT_PERIOD + 80);
    for (int p = 0; p < 4; p++) begin
      k    = report_tag(p, from);
      want = {24'd0, round[0], 7'(k)};
      if (cap_size(p) != 1 || cap_first(p).code != {from[0], 4'(ERR_TIMEOUT)} ||
          cap_first(p).h0 != 32'd0 || cap_first(p).h1 != want)
        fail($sformatf({"bench case: port %0d round %0d: the model expects %0d captures, ",
                        "first %02h %08h %08h, meant one timeout with %08h"},
                       p, round, cap_size(p), cap_first(p).code, cap_first(p).h0,
                       cap_first(p).h1, want));
      check_capture(p);
    end
  endtask

  task automatic report_timeouts(input int from);
    int    side;
    job_t  kept [2][4];
    side = 1 - from;
    enable_ports(4'hF, 24'(REPORT_PERIOD));
    for (int p = 0; p < 4; p++) begin
      strict_alloc[p][from] = 1;
      hold_cpl[p][side]     = 1;
    end
    report_round(from, 0, kept[0]);
    report_round(from, 1, kept[1]);

    // Late completions of both generations free tag k again
    for (int p = 0; p < 4; p++)
      for (int round = 0; round < 2; round++) begin
        tmp_send = answer(p, kept[round][p]);
        push_send(p, side, 2, tmp_send);
      end
    drain(400, 1);
    for (int p = 0; p < 4; p++) begin
      hold_cpl[p][side]     = 0;
      strict_alloc[p][from] = 0;
      check_events(p);
      check_capture(p);
    end
  endtask

  task automatic race_case(input int p, input int delay);
    job_t  a;
    send_t s;
    hold_cpl[p][1] = 1;
    tmp_send = g.ig_request(p, 1);
    send_one(p, 0, tmp_send, 0);
    wait_jobs(p, 1, 1);
    a = take_job(p, 1);
    while (cycle < a.seen + longint'(delay))
      wait_cycles(1);
    tmp_send = g.north_completion(p, a.request, 1);
    push_send(p, 1, 2, tmp_send);
    wait_cycles(2);
    tmp_send = g.ig_request(p, 1);
    push_send(p, 0, 1, tmp_send);
    tmp_send = g.ig_request(p, 1);
    push_send(p, 0, 1, tmp_send);
    wait_cycles(8);
    hold_cpl[p][1] = 0;
    drain(400, 1);
  endtask

  // An egress read on port 2 whose final completion meets the timeout
  // step. Whichever wins, no stale bit may outlive the race, so tag 0
  // must come back after one more plain timeout.
  task automatic race_reuse(input int delay);
    job_t  a;
    job_t  b;
    hold_cpl[2][0] = 1;
    tmp_send = g.eg_request(2, 1);
    send_one(2, 1, tmp_send, 0);
    wait_jobs(2, 0, 1);
    a = take_job(2, 0);
    while (cycle < a.seen + longint'(delay))
      wait_cycles(1);
    tmp_send = g.south_completion(2, a.request, 1);
    push_send(2, 0, 2, tmp_send);
    drain(300, 1);

    tmp_send = g.eg_request(2, 1);
    send_one(2, 1, tmp_send, 0);
    wait_jobs(2, 0, 1);
    a = take_job(2, 0);
    wait_cycles(4 * 8 + 30);
    tmp_send = g.eg_request(2, 1);
    send_one(2, 1, tmp_send, 0);
    wait_jobs(2, 0, 1);
    b = take_job(2, 0);
    if (job_tag(a) != 0 || job_tag(b) != 0)
      fail($sformatf("port 2 egress: race at %0d cycles, tags %0d and %0d after it, expected 0 and 0",
                     delay, job_tag(a), job_tag(b)));
    send_one(2, 0, answer(2, b), 2);
    hold_cpl[2][0] = 0;
    drain(300, 1);
    table_write(4'b0100, 7, 0, 64'd3);
  endtask

  // Three timeouts of tag k. Tags 0 to k time out twice and are held
  // back, then late completions return tag k to use one generation at
  // a time, so every later read that gets k uses it alone.
  function automatic int job_tag(job_t j);
    return j.side == 1 ? int'(j.request[174:168]) : int'(j.request[108:102]);
  endfunction

  function automatic send_t answer(int p, job_t j);
    return j.side == 1 ? g.north_completion(p, j.request, 1) : g.south_completion(p, j.request, 1);
  endfunction

  task automatic tag_rounds(input int p, input int side, input int k);
    int    from;
    int    period;
    int    settle;
    job_t  j;
    job_t  late_jobs [$];
    from   = 1 - side;

    // No tag of a round may expire before the round's last launch
    period = k < 20 ? 32 : 64;
    settle = 4 * period + 24 + k;
    enable_ports(4'(1 << p), 24'(period));
    strict_alloc[p][from] = 1;
    hold_cpl[p][side]     = 1;
    clear_regs(4'(1 << p), 4'(1 << p));

    // Rounds 1 and 2: tags 0 to k time out twice, tag k's reads are kept
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i <= k; i++) begin
        tmp_send = from == 0 ? g.ig_request(p, 1) : g.eg_request(p, 1);
        push_send(p, from, 1, tmp_send);
      end
      wait_jobs(p, side, k + 1);
      for (int i = 0; i <= k; i++) begin
        j = take_job(p, side);
        if (job_tag(j) == k)
          late_jobs.push_back(j);
      end
      wait_cycles(settle);
    end
    if (late_jobs.size() != 2)
      fail($sformatf("port %0d side %0d: tag %0d seen %0d times in two rounds", p, side, k,
                     late_jobs.size()));

    // Round 3: generation 0 again while generation 1 is still stale
    tmp_send = answer(p, late_jobs[0]);
    send_one(p, side, tmp_send, 16);
    tmp_send = from == 0 ? g.ig_request(p, 1) : g.eg_request(p, 1);
    send_one(p, from, tmp_send, 5);
    wait_jobs(p, side, 1);
    j = take_job(p, side);
    late_jobs.push_back(j);
    wait_cycles(settle);

    // Round 4: tag k is held back, the read gets k + 1
    tmp_send = from == 0 ? g.ig_request(p, 1) : g.eg_request(p, 1);
    send_one(p, from, tmp_send, 5);
    wait_jobs(p, side, 1);
    j = take_job(p, side);
    tmp_send = answer(p, j);
    send_one(p, side, tmp_send, 10);

    // Round 5: generation 1 once its late completion is in, answered
    // after posted requests have passed on the same stream
    tmp_send = answer(p, late_jobs[1]);
    send_one(p, side, tmp_send, 16);
    tmp_send = from == 0 ? g.ig_request(p, 1) : g.eg_request(p, 1);
    send_one(p, from, tmp_send, 5);
    wait_jobs(p, side, 1);
    j = take_job(p, side);
    for (int i = 0; i < 3; i++) begin
      tmp_send = from == 0 ? g.ig_request(p, 0) : g.eg_request(p, 0);
      push_send(p, from, 0, tmp_send);
    end
    wait_cycles(12);
    tmp_send = answer(p, j);
    send_one(p, side, tmp_send, 10);
    tmp_send = answer(p, late_jobs[2]);
    send_one(p, side, tmp_send, 10);

    // Tags 0 to k - 1 stay held back until the release
    table_write(4'(1 << p), 7, 0, 64'd3);
    drain(400, 1);
    hold_cpl[p][side]     = 0;
    strict_alloc[p][from] = 0;
    check_events(p);
    check_capture(p);
  endtask

  // Copy of a final completion whose tag table read meets the table
  // write of the next request on the tag. Requests enter on side
  // from, with every tag but the last held. R1 takes the last tag, R2
  // waits for it, and C2, a copy of R1's completion C1, is captured
  // offset cycles after C1. R1 and R2 differ in requester and in the
  // domain that their tag entries hold.
  function automatic send_t dup_read(int p, int from, bit second);
    send_t      s;
    logic [7:0] bus;
    if (from == 0) begin
      s = g.ig_request(p, 1);
      s.word[127:120] = second ? 8'h02 : 8'h01;
      s.word[95:32]   = second ? 64'h0000_0001_0010_0100 : 64'h0000_0001_0000_0100;
    end else begin
      s   = g.eg_request(p, 1);
      bus = second ? 8'h91 : 8'h90;
      s.word[127:120] = bus;
      s.word[183:176] = m.eg_map[p][bus].domain;
    end
    return s;
  endfunction

  task automatic dup_sweep(input int p, input int from);
    int           side;
    int           d;
    int           index;
    int           rel;
    int           hits;
    bit           gen;
    bit           forwarded;
    job_t         held_jobs [$];
    job_t         first;
    job_t         second;
    send_t        c1;
    send_t        r2;
    pred_t        r2_pred;
    tag_t         saved [2][TAGS];
    capture_t     c;
    longint       c1_stamp;
    logic [31:0]  status;

    side = 1 - from;
    d    = from == 0 ? DIR_IG : DIR_EG;
    hold_cpl[p][side]     = 1;
    strict_alloc[p][from] = 1;
    clear_regs(4'(1 << p), 4'(1 << p));

    for (int i = 0; i < TAGS - 1; i++) begin
      tmp_send = from == 0 ? g.ig_request(p, 1) : g.eg_request(p, 1);
      push_send(p, from, 1, tmp_send);
    end
    wait_jobs(p, side, TAGS - 1);
    for (int i = 0; i < TAGS - 1; i++)
      held_jobs.push_back(take_job(p, side));

    hits = 0;
    for (int offset = 3; offset <= 15; offset++) begin
      tmp_send = dup_read(p, from, 0);
      send_one(p, from, tmp_send, 0);
      wait_jobs(p, side, 1);
      first = take_job(p, side);
      index = job_tag(first);
      gen   = side == 1 ? first.request[175] : first.request[109];
      if (index != TAGS - 1)
        fail($sformatf("port %0d side %0d: first read got tag %0d, expected %0d", p, side, index, TAGS - 1));

      r2 = dup_read(p, from, 1);
      if (from == 0)
        r2_pred = m.ingress(p, 1, r2.word[159:32], r2.word[31:0]);
      else
        r2_pred = m.egress(p, 1, r2.word);
      push_send(p, from, 1, r2);
      wait_cycles(12);
      if (job_count(p, side) != 0)
        fail($sformatf("port %0d side %0d: second read did not wait for a tag", p, side));
      clear_regs(4'(1 << p), 4'd0);

      // Forwarded copy with R2's entry, where no domain is checked
      c1 = from == 0 ? g.north_completion(p, first.request, 1) : g.south_completion(p, first.request, 1);
      dup_alt_on = 0;
      if (from == 1) begin
        saved = m.tags[p];
        m.tags[p][d][index].busy      = 1;
        m.tags[p][d][index].gen       = gen;
        m.tags[p][d][index].uncertain = 0;
        m.tags[p][d][index].requester = r2_pred.orig_requester;
        m.tags[p][d][index].tag       = r2_pred.orig_tag;
        m.tags[p][d][index].domain    = r2_pred.tag_domain;
        dup_alt = m.ingress(p, 2, c1.word[159:32], c1.word[31:0]);
        m.tags[p] = saved;
        if (dup_alt.code != ERR_NONE)
          fail($sformatf("bench case: copy against the second read predicts code %0d", dup_alt.code));
        dup_alt_on = 1;
      end

      push_send(p, side, 2, c1);
      while (send_size(p, side, 2) != 0)
        wait_cycles(1);
      c1_stamp  = sent_stamp[p][side];
      dup_port  = p;
      dup_side  = side;
      dup_word  = c1.word;
      dup_armed = 1;
      while (cycle < c1_stamp + offset - 1)
        wait_cycles(1);
      push_send(p, side, 2, c1);
      while (send_size(p, side, 2) != 0)
        wait_cycles(1);
      wait_jobs(p, side, 1);
      second = take_job(p, side);
      if (job_tag(second) != index)
        fail($sformatf("port %0d side %0d: second read got tag %0d, expected %0d", p, side,
                       job_tag(second), index));
      wait_cycles(20);

      // Edge 3 of C2 against edge 6 of R2: before, at or after
      rel       = int'(dup_stamp + 2 - (second.seen - 1));
      forwarded = dup_alt_on && exp_size(p, from, 2) == 0;
      exp_clear(p, from, 2);
      if (rel == 0)
        hits++;
      if (forwarded && rel < 0)
        fail($sformatf("port %0d side %0d: copy checked %0d cycles before the table write of tag %0d was forwarded",
                       p, side, -rel, index));
      if (from == 1 && rel > 0 && !forwarded)
        fail($sformatf("port %0d side %0d: copy checked %0d cycles after the table write of tag %0d was dropped",
                       p, side, rel, index));

      // Expected capture and counters of C2
      c.code  = {side[0], 4'(ERR_CPL_UNEXP)};
      c.h0    = c1.word[159:128];
      c.h1    = c1.word[127:96];
      c.stamp = cycle;
      if (forwarded) begin
        ev_min[p][side == 0 ? EV_IG_SENT : EV_EG_SENT]++;
        m.tags[p][d][index].busy      = 0;
        m.tags[p][d][index].freeing   = 0;
        m.tags[p][d][index].free_seen = 0;
        m.tags[p][d][index].free_at   = cycle;
      end else begin
        ev_min[p][side == 0 ? EV_IG_CPLDROP : EV_EG_CPLDROP]++;
        m.late(p, d, index, gen);
        if (from == 1 || rel <= 0)
          push_capture(p, c);
        if (from == 0 && rel >= 0) begin
          c.code = {side[0], 4'(ERR_CPL_MISMATCH)};
          push_capture(p, c);
        end
      end

      // R2's own completion goes to R2's requester unless the copy took it
      tmp_send = answer(p, second);
      send_one(p, side, tmp_send, 0);
      drain(300, 1);
      check_capture(p);
      reg_read(12'h200 + 12'(16 * p), status);
      $display("port %0d side %0d offset %0d: copy read %0d cycles from the table write, %s, ERRST %08h",
               p, side, offset, rel, forwarded ? "forwarded" : "dropped", status);
    end
    if (hits == 0)
      fail($sformatf("port %0d side %0d: no copy met the table write of its tag", p, side));

    foreach (held_jobs[i]) begin
      tmp_send = answer(p, held_jobs[i]);
      push_send(p, side, 2, tmp_send);
    end
    drain(2000, 1);
    hold_cpl[p][side]     = 0;
    strict_alloc[p][from] = 0;
    check_credits_idle();
    check_events(p);
    check_capture(p);
  endtask

  task automatic test_tags();
    send_t s;
    job_t  j;

    base_config(24'd0);

    // Round trips with the original bus and 10-bit tag restored
    gen_weight = '{1, 3, 0};
    traffic(1);
    wait_cycles(400);
    traffic(0);
    drain(2000, 1);

    // Completer check: a read sent north checks the source domain
    split_pct      = 0;
    job_min        = 2;
    job_max        = 6;
    hold_cpl[1][1] = 1;
    s = g.ig_request(1, 1);
    s.word[95:32] = 64'h0000_0001_0000_0200;
    send_one(1, 0, s, 5);
    wait_jobs(1, 1, 1);
    j = take_job(1, 1);
    s = g.north_completion(1, j.request, 1);
    s.word[183:176] = 8'h61;
    s.word[95:88]   = 8'hA1;
    err_case(1, 1, s, ERR_CPL_MISMATCH);
    s = g.north_completion(1, j.request, 0);
    s.word[95:88] = 8'hA3;
    send_one(1, 1, s, 10);
    tmp_send = g.north_completion(1, j.request, 1);
    send_one(1, 1, tmp_send, 10);
    // a second final completion finds the tag free
    s = g.north_completion(1, j.request, 1);
    err_case(1, 1, s, ERR_CPL_UNEXP);
    hold_cpl[1][1] = 0;

    // A read sent south accepts any completer behind the port
    hold_cpl[2][0] = 1;
    tmp_send = g.eg_request(2, 1);
    send_one(2, 1, tmp_send, 5);
    wait_jobs(2, 0, 1);
    j = take_job(2, 0);
    foreach (g.cpl_buses[2][i]) begin
      s = g.south_completion(2, j.request, 0);
      s.word[95:88] = g.cpl_buses[2][i];
      send_one(2, 0, s, 3);
    end
    s = g.south_completion(2, j.request, 0);
    s.word[95:88] = 8'h05;
    err_case(2, 0, s, ERR_IDMAP);
    tmp_send = g.south_completion(2, j.request, 1);
    send_one(2, 0, tmp_send, 10);
    s = g.south_completion(2, j.request, 1);
    err_case(2, 0, s, ERR_CPL_UNEXP);
    hold_cpl[2][0] = 0;
    drain(300, 1);
    check_all_registers();

    // Two timeouts of one tag, then late completions, every stream
    enable_ports(4'hF, 24'd32);
    table_write(4'hF, 7, 0, 64'd3);
    for (int p = 0; p < 4; p++) begin
      two_timeouts(p, 1 - p % 2);
      two_timeouts(p, p % 2);
    end

    // Report of a lone timeout, each direction on every port
    if (case_on("timeout_report")) begin
      report_timeouts(0);
      report_timeouts(1);
    end

    // Release of quarantined tags by direction
    strict_alloc[2][0] = 1;
    enable_ports(4'b0100, 24'd32);
    hold_cpl[2][1] = 1;
    tmp_send = g.ig_request(2, 1);
    send_one(2, 0, tmp_send, 4 * 32 + 30);
    tmp_send = g.ig_request(2, 1);
    send_one(2, 0, tmp_send, 4 * 32 + 30);
    jobs.delete();
    enable_ports(4'b0100, 24'd0);
    table_write(4'b0100, 7, 0, 64'd2);
    tmp_send = g.ig_request(2, 1);
    send_one(2, 0, tmp_send, 20);
    table_write(4'b0100, 7, 0, 64'd1);
    tmp_send = g.ig_request(2, 1);
    send_one(2, 0, tmp_send, 20);
    hold_cpl[2][1] = 0;
    drain(300, 1);
    strict_alloc[2][0] = 0;
    check_events(2);

    // Timeout against a final completion of the same tag
    enable_ports(4'b1000, 24'd8);
    table_write(4'b1000, 7, 0, 64'd3);
    for (int delay = 4; delay <= 40; delay++)
      race_case(3, delay);
    enable_ports(4'b1000, 24'd0);
    table_write(4'b1000, 7, 0, 64'd3);
    drain(300, 1);
    check_events(3);

    enable_ports(4'b0100, 24'd8);
    table_write(4'b0100, 7, 0, 64'd3);
    for (int delay = 8; delay <= 36; delay++)
      race_reuse(delay);
    enable_ports(4'b0100, 24'd0);
    table_write(4'b0100, 7, 0, 64'd3);
    drain(300, 1);
    check_events(2);

    // Exhaustion: 128 reads outstanding in each direction
    enable_ports(4'b0011, 24'd0);
    table_write(4'b0011, 7, 0, 64'd3);
    hold_cpl[0][0]     = 1;
    tmp_send = g.eg_request(0, 1);
    send_one(0, 1, tmp_send, 5);
    wait_jobs(0, 0, 1);
    hold_cpl[0][1]     = 1;
    hold_cpl[1][0]     = 1;
    strict_alloc[0][0] = 1;
    strict_alloc[1][1] = 1;
    for (int i = 0; i < 132; i++) begin
      tmp_send = g.ig_request(0, 1);
      push_send(0, 0, 1, tmp_send);
      tmp_send = g.eg_request(1, 1);
      push_send(1, 1, 1, tmp_send);
    end
    wait_cycles(300);
    if (m.busy_count(0, DIR_IG) != 128 || m.busy_count(1, DIR_EG) != 128)
      fail($sformatf("tags in use %0d and %0d, expected 128", m.busy_count(0, DIR_IG),
                     m.busy_count(1, DIR_EG)));
    if (exp_size(0, 1, 1) != 4 || exp_size(1, 0, 1) != 4)
      fail("reads beyond the 128th did not wait for a tag");

    // Posted requests and completions pass the waiting reads
    for (int i = 0; i < 6; i++) begin
      tmp_send = g.ig_request(0, 0);
      push_send(0, 0, 0, tmp_send);
      tmp_send = g.eg_request(1, 0);
      push_send(1, 1, 0, tmp_send);
    end
    hold_cpl[0][0] = 0;
    wait_cycles(60);
    if (exp_size(0, 1, 0) != 0 || exp_size(1, 0, 0) != 0 || exp_size(0, 1, 2) != 0)
      fail("posted requests or a completion were held behind reads waiting for a tag");

    // Each freed tag goes to the next waiting read
    for (int i = 0; i < 4; i++) begin
      j = take_job(0, 1);
      tmp_send = g.north_completion(0, j.request, 1);
      push_send(0, 1, 2, tmp_send);
      j = take_job(1, 0);
      tmp_send = g.south_completion(1, j.request, 1);
      push_send(1, 0, 2, tmp_send);
      wait_cycles(24);
    end
    strict_alloc[0][0] = 0;
    strict_alloc[1][1] = 0;
    hold_cpl[0][1]     = 0;
    hold_cpl[1][0]     = 0;
    drain(3000, 1);
    check_credits_idle();
    check_all_registers();

    // Copy of a final completion at the table write of its tag
    if (case_on("dup_ingress"))
      dup_sweep(0, 0);
    if (case_on("dup_egress"))
      dup_sweep(1, 1);

    // Third timeouts of a low and a high tag in each direction
    table_write(4'hF, 7, 0, 64'd3);
    tag_rounds(0, 1, 4);
    tag_rounds(1, 0, 4);
    tag_rounds(2, 1, 114);
    tag_rounds(3, 0, 114);
    enable_ports(4'hF, 24'd0);
    check_credits_idle();
  endtask

  // ---------------------------------------------------------------
  // Table writes in mid-traffic, windows and credit starvation
  // ---------------------------------------------------------------
  task automatic starve(input int p, input int side, input int cls);
    int from;
    from = 1 - side;
    hold_ret[p][side] = 1;
    for (int i = 0; i < 12; i++) begin
      if (from == 0)
        tmp_send = g.ig_request(p, cls);
      else
        tmp_send = g.eg_request(p, cls);
      push_send(p, from, cls, tmp_send);
    end
    wait_cycles(80);
    if (adv[p][side][cls] != 0 || exp_size(p, side, cls) != 3)
      fail($sformatf("port %0d side %0d class %0d: %0d of 12 headers sent with %0d credits advertised",
                     p, side, cls, 12 - exp_size(p, side, cls), target[p][side][cls]));
    release_returns(p, side);
    drain(400, 1);
  endtask

  // All three queues of one stream full and held, then every credit
  // back at once: the heads take turns.
  task automatic rr_case(input int p, input int side);
    int    from;
    job_t  j;
    job_t  held_jobs [$];
    from = 1 - side;
    hold_cpl[p][from] = 1;
    for (int i = 0; i < 15; i++) begin
      tmp_send = side == 1 ? g.eg_request(p, 1) : g.ig_request(p, 1);
      push_send(p, side, 1, tmp_send);
    end
    wait_jobs(p, from, 15);
    for (int i = 0; i < 15; i++) begin
      j = take_job(p, from);
      held_jobs.push_back(j);
    end

    hold_ret[p][side] = 1;
    for (int i = 0; i < 15; i++) begin
      tmp_send = from == 1 ? g.north_completion(p, held_jobs[i].request, 1)
                           : g.south_completion(p, held_jobs[i].request, 1);
      push_send(p, from, 2, tmp_send);
      tmp_send = from == 0 ? g.ig_request(p, 1) : g.eg_request(p, 1);
      push_send(p, from, 1, tmp_send);
    end
    wait_cycles(60);
    for (int i = 0; i < 15; i++) begin
      tmp_send = from == 0 ? g.ig_request(p, 0) : g.eg_request(p, 0);
      push_send(p, from, 0, tmp_send);
    end
    wait_cycles(60);

    order_log.delete();
    order_on[p][side] = 1;
    release_returns(p, side);
    wait_cycles(40);
    order_on[p][side] = 0;
    if (order_log.size() < 12)
      fail($sformatf("port %0d side %0d: %0d headers after the credits came back", p, side,
                     order_log.size()));
    for (int i = 1; i < 12; i++)
      if (order_log[i] == order_log[i - 1])
        fail($sformatf("port %0d side %0d: class %0d launched twice in a row while all three queues were eligible",
                       p, side, order_log[i]));
    hold_cpl[p][from] = 0;
    drain(600, 1);
  endtask

  // A table write while headers that use the entry wait in the
  // queues: each leaves with the old or the new entry, and none with
  // the old one after another has used the new one.
  function automatic send_t either_header(int p, int side_out, int cls);
    send_t s;
    if (side_out == 1) begin
      s = g.ig_request(p, cls);
      s.word[127:120] = 8'h01;
      s.word[95:32]   = 64'h0000_0001_0000_0000 | (g.rnd64() & 64'h0000_0000_000F_FFFC);
    end else begin
      s = g.eg_request(p, cls);
      s.word[127:120] = 8'h90;
      s.word[183:176] = m.eg_map[p][8'h90].domain;
    end
    return s;
  endfunction

  task automatic either_case(input int p, input int side_out, input logic [3:0] target,
                             input logic [7:0] index, input logic [63:0] data);
    int from;
    int release_at;
    from = 1 - side_out;
    hold_ret[p][side_out] = 1;
    hold_cpl[p][side_out] = 1;
    for (int i = 0; i < 14; i++)
      for (int c = 0; c < 2; c++) begin
        tmp_send = either_header(p, side_out, c);
        push_send(p, from, c, tmp_send);
      end
    wait_cycles(50);

    either_target = target;
    either_index  = index;
    either_data   = data;
    switched[p][side_out] = 0;
    foreach (exp_all[i])
      if (exp_all[i].port == p && exp_all[i].side == side_out && !exp_all[i].pred.maybe) begin
        exp_all[i].alt    = predict_new(p, from, exp_all[i].source_cls, exp_all[i].source);
        exp_all[i].alt_on = 1;
      end
    either_on[p][side_out] = 1;
    release_at = g.urange(0, 70);
    fork
      table_write(4'(1 << p), target, index, data);
      begin
        wait_cycles(release_at);
        for (int i = 0; i < 4; i++)
          for (int c = 0; c < 2; c++) begin
            tmp_send = either_header(p, side_out, c);
            push_send(p, from, c, tmp_send);
          end
        release_returns(p, side_out);
      end
    join
    either_on[p][side_out] = 0;
    for (int i = 0; i < 4; i++)
      for (int c = 0; c < 2; c++) begin
        tmp_send = either_header(p, side_out, c);
        push_send(p, from, c, tmp_send);
      end
    hold_cpl[p][side_out] = 0;
    drain(800, 1);
  endtask

  // Partners that advertise far more than nine credits
  task automatic advertise(input int credits);
    set_targets(credits);
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++)
        partner_up[p][side] = 1'b0;
    wait_cycles(3);
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++)
        partner_up[p][side] = 1'b1;
    wait_cycles(credits + 30);
  endtask

  task automatic wide_credits(input int credits);
    advertise(credits);
    traffic(1);
    wait_cycles(200);
    traffic(0);
    drain(1000, 1);
    check_credits_idle();
  endtask

  // Request from bus 01 whose address selects window w and the given
  // slice at the given shift
  function automatic send_t slice_request(int w, int shift, int slice, int cls);
    send_t       s;
    logic [63:0] address;
    address = g.rnd64();
    for (int b = 0; b < 6; b++)
      address[shift + b] = slice[b];
    address[63:62] = 2'(w);
    s.word = {32'd0, g.request_hdr(g.fmt_of(cls), 8'h01, address), g.rnd()};
    s.cls  = cls;
    s.raw  = 0;
    return s;
  endfunction

  // Each window covers a quarter of the address space. Every shift
  // from 2 to 56 in the fine and the coarse step reads ATT entries
  // whose indices differ from entry 0 of the window in one bit each.
  task automatic window_sweep();
    int shifts [15] = '{2, 8, 9, 10, 11, 12, 13, 14, 15, 16, 24, 32, 40, 48, 56};
    int slices [8]  = '{0, 1, 2, 4, 8, 16, 32, 63};

    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 8; i++)
        table_write(4'hF, 2, 8'(w * 64 + slices[i]), att_data(52'(g.rnd64()), 1, 8'(g.rnd())));
    for (int w = 0; w < 4; w++) begin
      table_write(4'hF, 3, 8'(w), {2'(w), 62'd0});
      table_write(4'hF, 4, 8'(w), {2'(w), {62{1'b1}}});
    end

    for (int i = 0; i < 15; i++)
      for (int w = 0; w < 4; w++) begin
        table_write(4'hF, 5, 8'(w), {55'd0, 1'b1, 2'd0, 6'(shifts[i])});
        for (int p = 0; p < 4; p++)
          for (int k = 0; k < 8; k++) begin
            tmp_send = slice_request(w, shifts[i], slices[k], 0);
            push_send(p, 0, 0, tmp_send);
          end
        drain(300, 0);
      end

    // Window numbers of 4 and above change nothing
    table_write(4'hF, 5, 8'h05, {55'd0, 1'b0, 2'd0, 6'd2});
    table_write(4'hF, 4, 8'h06, 64'd0);
    table_write(4'hF, 3, 8'h07, {64{1'b1}});
    for (int p = 0; p < 4; p++)
      for (int w = 0; w < 4; w++) begin
        tmp_send = slice_request(w, 56, slices[7 - 2 * w], 0);
        push_send(p, 0, 0, tmp_send);
      end
    drain(300, 0);
  endtask

  // Reads whose tag entries hold domains with every bit set somewhere:
  // 50, 51 and AE going south, 60, 61 and 9E going north
  task automatic domain_reads();
    table_write(4'hF, 1, 8'h93, map_data(1, 8'hAE, 8'h0C));
    table_write(4'hF, 1, 8'hA3, map_data(1, 8'h9E, 8'h1D));
    table_write(4'hF, 2, 8'h00, att_data(52'(g.rnd64()), 1, 8'h9E));
    for (int p = 0; p < 4; p++)
      g.eg_buses[p] = '{8'h93};
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < 4; p++) begin
        tmp_send = g.eg_request(p, 1);
        push_send(p, 1, 1, tmp_send);
        tmp_send = slice_request(0, 56, 0, 1);
        push_send(p, 0, 1, tmp_send);
      end
    drain(800, 1);
    g.default_lists();
  endtask

  // Each ID map holds a base entry and one entry for each address
  // bit that differs from it in that bit alone, each with its own
  // bus and domain. Every entry is read after all are written, so a
  // map address bit that is stuck or unused shows as a wrong bus.
  task automatic map_sweep();
    logic [7:0] bus;
    send_t      s;

    for (int b = 0; b < 8; b++) begin
      bus = 8'h01 ^ 8'(1 << b);
      table_write(4'hF, 0, bus, map_data(1, 8'h70 + 8'(b), 8'hE0 + 8'(b)));
      bus = 8'h90 ^ 8'(1 << b);
      table_write(4'hF, 1, bus, map_data(1, 8'h78 + 8'(b), 8'hF0 + 8'(b)));
    end
    for (int b = -1; b < 8; b++)
      for (int p = 0; p < 4; p++) begin
        bus = b < 0 ? 8'h01 : 8'h01 ^ 8'(1 << b);
        s = slice_request(0, 56, 0, 0);
        s.word[127:120] = bus;
        push_send(p, 0, 0, s);
        bus = b < 0 ? 8'h90 : 8'h90 ^ 8'(1 << b);
        g.eg_buses[p] = '{bus};
        s = g.eg_request(p, 0);
        push_send(p, 1, 0, s);
      end
    drain(800, 1);
    g.default_lists();
  endtask

  task automatic test_tables();
    region_t    r;
    send_t      s;
    logic [7:0] removed;
    real        rate;

    base_config(24'd0);
    gen_weight = '{2, 2, 0};
    traffic(1);
    wait_cycles(200);

    // Ingress ID map entry, bits cleared
    g.ig_buses[1]  = '{8'h01, 8'h03};
    g.cpl_buses[1] = '{8'h01, 8'h03, 8'h7E};
    wait_cycles(80);
    table_write(4'b0010, 0, 8'h02, map_data(1, 8'h11, 8'h41));
    g.ig_buses[1]  = '{8'h01, 8'h02, 8'h03};
    g.cpl_buses[1] = '{8'h01, 8'h02, 8'h03, 8'h7E};
    wait_cycles(200);

    // Translation entry, bits cleared
    r = g.regions[2][0];
    g.regions[2].delete(0);
    wait_cycles(80);
    table_write(4'b0100, 2, 0, att_data(52'h00000_0002_0040, 1, 8'h61));
    g.regions[2].push_back(r);
    wait_cycles(200);

    // Egress ID map entry, bits cleared
    g.eg_buses[3] = '{8'h91};
    wait_cycles(80);
    table_write(4'b1000, 1, 8'h90, map_data(1, 8'h50, 8'h01));
    g.eg_buses[3] = '{8'h90, 8'h91};
    wait_cycles(200);

    // Window shift and limit, then back
    r = g.regions[0][2];
    g.regions[0].delete(2);
    g.regions[0].delete(2);
    wait_cycles(80);
    table_write(4'b0001, 5, 1, {55'd0, 1'b1, 2'd0, 6'd13});
    g.regions[0].push_back(r);
    wait_cycles(200);
    g.regions[0].delete(g.regions[0].size() - 1);
    wait_cycles(80);
    table_write(4'b0001, 5, 1, {55'd0, 1'b1, 2'd0, 6'd12});
    g.default_lists();
    r = g.regions[1][1];
    g.regions[1].delete(1);
    wait_cycles(80);
    table_write(4'b0010, 4, 0, 64'h0000_0001_000F_FFFF);
    g.regions[1].push_back(r);
    wait_cycles(200);
    g.regions[1].delete(g.regions[1].size() - 1);
    wait_cycles(80);
    table_write(4'b0010, 4, 0, 64'h0000_0001_01FF_F123);
    g.default_lists();
    wait_cycles(100);
    traffic(0);
    drain(2000, 1);
    check_all_registers();

    // Window edges and the lowest matching window
    s = g.ig_request(0, 0); s.word[95:32] = 64'h0000_0001_0000_0000; send_one(0, 0, s, 2);
    s = g.ig_request(0, 0); s.word[95:32] = 64'h0000_0000_FFFF_FFFC; send_one(0, 0, s, 2);
    s = g.ig_request(0, 1); s.word[95:32] = 64'h0000_0002_0000_0000; send_one(0, 0, s, 2);
    s = g.ig_request(0, 0); s.word[95:32] = 64'h0000_0002_0000_2FFC; send_one(0, 0, s, 2);
    s = g.ig_request(0, 0); s.word[95:32] = 64'h0000_0002_0000_3000; send_one(0, 0, s, 2);
    s = g.ig_request(0, 1); s.word[95:32] = 64'h0000_0002_0000_4FFC; send_one(0, 0, s, 2);
    s = g.ig_request(0, 0); s.word[95:32] = 64'h0000_0002_0000_5000; send_one(0, 0, s, 2);
    s = g.ig_request(0, 1); s.word[95:32] = 64'hFFFF_FFFF_FFFF_F000; send_one(0, 0, s, 2);
    s = g.ig_request(0, 0); s.word[95:32] = 64'h0000_0001_0010_0004; send_one(0, 0, s, 2);
    s = g.ig_request(0, 0); s.word[95:32] = 64'h0000_0001_0000_0ABC & ~64'h3; send_one(0, 0, s, 2);
    drain(400, 1);

    // Credit starvation: exactly the advertised credits are used
    starve(0, 1, 0);
    starve(0, 1, 1);
    starve(1, 0, 0);
    starve(1, 0, 1);

    // Table writes that meet waiting headers
    for (int k = 0; k < 4; k++) begin
      either_case(k, 1, 2, 0, att_data(52'(g.rnd64()), 1, k % 2 ? 8'h61 : 8'h60));
      either_case(k, 1, 0, 8'h01, map_data(1, 8'h31 + 8'(k), 8'h81 + 8'(k)));
      either_case(k, 0, 1, 8'h90, map_data(1, 8'h50, 8'h09 + 8'(k)));
    end
    $display("table writes against waiting headers: %0d old, %0d new entry", either_old, either_new);

    // Round robin over the three classes
    for (int p = 0; p < 4; p++) begin
      rr_case(p, 1);
      rr_case(p, 0);
    end

    // Far-end counters hold up to 255 credits
    gen_weight = '{2, 2, 0};
    wide_credits(64);
    wide_credits(128);
    wide_credits(255);
    advertise(9);

    // Partner down and up again, with fewer credits
    drain(400, 1);
    partner_up[2][1] = 1'b0;
    wait_cycles(10);
    for (int c = 0; c < 3; c++)
      target[2][1][c] = 3;
    partner_up[2][1] = 1'b1;
    wait_cycles(20);
    check_credits_idle();
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++)
        out_count[p][side] = 0;
    gen_on[2][0] = 1;
    gen_weight   = '{1, 0, 0};
    wait_cycles(100);
    count_on = 1;
    wait_cycles(900);
    count_on = 0;
    gen_on[2][0] = 0;
    rate = real'(out_count[2][1]) / 900.0;
    $display("port 2 south to north with 3 credits: %0.3f headers per cycle", rate);
    if (rate < 0.32 || rate > 0.345)
      fail($sformatf("3 credits give %0.3f headers per cycle, expected 3/9", rate));
    drain(400, 1);
    partner_up[2][1] = 1'b0;
    partner_up[3][0] = 1'b0;
    wait_cycles(10);
    for (int c = 0; c < 3; c++)
      target[2][1][c] = 9;
    partner_up[2][1] = 1'b1;
    partner_up[3][0] = 1'b1;
    wait_cycles(20);
    check_credits_idle();
    gen_weight = '{2, 2, 0};
    traffic(1);
    wait_cycles(300);
    traffic(0);
    drain(2000, 1);
    check_credits_idle();
    check_all_registers();

    // Window shifts, ATT index bits, tag entry domains and map addresses
    window_sweep();
    domain_reads();
    map_sweep();
    check_credits_idle();
    check_all_registers();
  endtask

  // ---------------------------------------------------------------
  // APB reset in each cycle of a table write
  // ---------------------------------------------------------------
  // Port 0 control write, open across a reset at several points of
  // the access. The port domain shows in the source domain of the
  // unsupported request completion that answers a failing egress read.
  task automatic held_port_write();
    int          edges;
    real         phase;
    logic [7:0]  domain;
    send_t       s;

    for (int k = 0; k < 8; k++) begin
      edges = k < 6 ? k : k - 4;
      phase = k < 6 ? 0.3 * pclk_half : 0.05 * pclk_half;
      table_write(4'b0001, 6, 0, port_data(1, 8'h2A, 24'd0));
      reg_write(12'h008, 32'h0000_2B01);
      reg_write(12'h00C, 32'h0000_0000);
      @(posedge pclk);
      table_access_fork(table_word(4'b0001, 6, 0));
      wait (apb_psel);
      repeat (edges) @(posedge pclk);
      apb_reset_pulse(6, phase);
      wait (fork_done);
      if (fork_aborted)
        fail("port control write aborted by the APB reset");
      if (!reset_open)
        fail($sformatf("APB reset %0d edges into the access found it closed", edges));

      // An error response leaves the old entry, none the new one
      domain = fork_err ? 8'h2A : 8'h2B;
      m.table_write(4'b0001, 6, 0, port_data(1, domain, 24'd0));
      $display("APB reset %0d edges and %0.2f ns into a held port control write: pslverr %0d, domain %02h expected",
               edges, phase, fork_err, domain);

      s = g.eg_request(0, 1);
      s.word[183:176] = s.word[183:176] ^ 8'h01;
      expect_code(0, 1, s, ERR_IDMAP);
      send_one(0, 1, s, 20);
      s = g.ig_request(0, 0);
      send_one(0, 0, s, 0);
      s = g.ig_request(0, 1);
      send_one(0, 0, s, 0);
      drain(300, 1);
    end
    enable_ports(4'b0001, 24'd0);
    check_events(0);
    check_capture(0);
  endtask

  task automatic test_apb_reset();
    logic [31:0] v;
    logic [31:0] junk0;
    logic [31:0] junk1;
    logic [191:0] word;
    att_t        old_v;
    att_t        new_v;
    send_t       s;
    int          p;
    int          outcome;
    bit          err;
    bit          aborted;

    base_config(24'd0);
    if (case_on("held_write"))
      held_port_write();

    // Registers in the APB domain
    reg_read(12'h000, v);
    if (v != 32'h5844_4201)
      fail($sformatf("ID reads %08h", v));
    reg_read(12'h004, v);
    if (v != 32'd1)
      fail($sformatf("STATUS reads %08h", v));
    reg_write(12'h008, 32'hA5A5_0F0F);
    reg_write(12'h00C, 32'h0123_4567);
    reg_read(12'h008, v);
    if (v != 32'hA5A5_0F0F)
      fail($sformatf("DATA0 reads %08h", v));
    reg_read(12'h00C, v);
    if (v != 32'h0123_4567)
      fail($sformatf("DATA1 reads %08h", v));
    for (int i = 0; i < 12; i++) begin
      logic [11:0] a;
      case (i)
        0:  a = 12'h018;
        1:  a = 12'h0FC;
        2:  a = 12'h20C;
        3:  a = 12'h240;
        4:  a = 12'h300;
        5:  a = 12'hFFC;
        6:  a = 12'h009;
        7:  a = 12'h00E;
        8:  a = 12'h011;
        9:  a = 12'h016;
        10: a = 12'h102;
        default: a = 12'h203;
      endcase
      reg_write(a, 32'hFFFF_FFFF);
      reg_read(a, v);
      if (v != 32'd0)
        fail($sformatf("unlisted address %03h reads %08h", a, v));
    end

    // Addresses off the word boundary reach neither DATA register
    reg_read(12'h008, v);
    if (v != 32'hA5A5_0F0F)
      fail($sformatf("DATA0 reads %08h after writes to unaligned addresses", v));
    reg_read(12'h00C, v);
    if (v != 32'h0123_4567)
      fail($sformatf("DATA1 reads %08h after writes to unaligned addresses", v));

    gen_weight = '{2, 2, 0};
    traffic(1);

    for (int k = 0; k < 12; k++) begin
      p = k % 4;
      for (int i = 0; i <= k % 2; i++)
        reg_read(12'h100 + 12'(64 * p), v);

      old_v = m.att[p][2];
      new_v = '{52'(g.rnd64()), 1'b1, (k % 2) ? 8'h61 : 8'h60};
      set_data({new_v.offset, 1'b1, 3'd0, new_v.domain});
      @(posedge pclk);
      table_access_fork(table_word(4'(1 << p), 2, 2));
      repeat (k) @(posedge pclk);
      apb_reset_pulse(4, 0.3 * pclk_half);
      wait (fork_done);

      // Access in the first cycle after the reset; the slave may add
      // wait states while its own reset synchronizer clears. An access
      // held open across the whole reset keeps DATA0 and DATA1.
      apb_first_after_reset = 1;
      apb_access(0, 12'h008, 32'd0, v, err, aborted);
      apb_first_after_reset = 0;
      if (err || aborted || (reset_held ? v != data0_kept : (v != 32'd0 && !(reset_open && v == data0_kept))))
        fail($sformatf("DATA0 reads %08h after the APB reset, access open %0d held %0d", v, reset_open, reset_held));
      reg_read(12'h00C, v);
      if (reset_held ? v != data1_kept : (v != 32'd0 && !(reset_open && v == data1_kept)))
        fail($sformatf("DATA1 reads %08h after the APB reset, access open %0d held %0d", v, reset_open, reset_held));
      junk0 = g.rnd();
      junk1 = g.rnd();
      reg_write(12'h008, junk0);
      reg_write(12'h00C, junk1);
      repeat (30) @(posedge pclk);

      // The cut write landed entirely or not at all
      traffic(0);
      drain(1000, 1);
      s = att2_request(p);
      probe(p, s, word);
      outcome = att2_outcome(p, s, word, old_v, new_v);
      if (outcome < 0)
        fail($sformatf("port %0d: APB reset in cycle %0d left a partial table write: %s",
                       p, k, hex192(word)));
      if (outcome == 0 && !fork_aborted && !fork_err)
        fail($sformatf("port %0d: completed table write lost after the APB reset", p));
      m.att[p][2] = outcome ? new_v : old_v;
      $display("APB reset in cycle %0d of a table write: %s entry", k, outcome ? "new" : "old");
      traffic(1);
    end

    traffic(0);
    drain(2000, 1);

    // Reads of TABLE and CLEAR with a write word on the bus change
    // nothing: no port is disabled and no counter is cleared.
    set_data(port_data(0, 8'h20, 24'd0));
    apb_access(0, 12'h010, table_word(4'hF, 6, 0), v, err, aborted);
    if (err || aborted || v != 32'd0)
      fail($sformatf("TABLE read ends with %08h, error %0d", v, err));
    apb_access(0, 12'h014, 32'h0000_0F0F, v, err, aborted);
    if (err || aborted || v != 32'd0)
      fail($sformatf("CLEAR read ends with %08h, error %0d", v, err));
    traffic(1);
    wait_cycles(100);
    traffic(0);
    drain(1000, 1);
    check_credits_idle();
    check_all_registers();
  endtask

  // ---------------------------------------------------------------
  // Core reset in each cycle of a table write, and in mid-traffic
  // ---------------------------------------------------------------
  task automatic after_core_reset();
    logic [31:0] v;
    bit          err;
    bit          aborted;
    apb_access(0, 12'h100, 32'd0, v, err, aborted);
    if (!err && v != 32'd0)
      fail($sformatf("event counter reads %0d in the first access after the core reset", v));
    wait_core_up();
    reg_read(12'h100, v);
    if (v != 32'd0)
      fail("event counter not cleared by the core reset");
  endtask

  // Unsupported posted headers on every south edge at one per cycle,
  // so that a check fails at the edge where the reset acts
  task automatic unsupported_reset(input int length, input real phase);
    send_t s;
    enable_ports(4'hF, 24'd0);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 48; i++) begin
        s = g.ig_request(p, 0);
        s.word[159:152] = 8'h30;
        push_send(p, 0, 0, s);
      end
    wait_cycles(24);
    core_reset_pulse(length, phase);
    after_core_reset();
    wait_cycles(20);
    check_credits_idle();
    check_all_registers();
  endtask

  task automatic test_core_reset();
    logic [31:0]  v;
    logic [191:0] word;
    att_t         old_v;
    att_t         new_v;
    send_t        s;
    int           p;
    int           offset;
    int           outcome;
    bit           err;
    bit           aborted;

    base_config(24'd0);

    for (int k = 0; k < 10; k++) begin
      p      = k % 4;
      offset = (k % 8) * 8 + seed % 8;
      for (int i = 0; i <= k % 2; i++)
        reg_read(12'h100, v);
      old_v = m.att[p][2];
      new_v = '{52'(g.rnd64()), 1'b1, (k % 2) ? 8'h61 : 8'h60};
      if (k % 2 == 0 || k >= 8)
        set_data({new_v.offset, 1'b1, 3'd0, new_v.domain});
      else
        set_data({55'd0, 1'b1, 2'd0, 6'd12});
      @(posedge pclk);
      if (k % 2 == 0 || k >= 8)
        table_access_fork(table_word(4'(1 << p), 2, 2));
      else
        table_access_fork(table_word(4'hF, 5, 2));
      repeat (offset) @(posedge clk);
      if (k == 8) begin
        fork
          apb_reset_pulse(4, 0.2);
        join_none
        core_reset_pulse(64, 0.3 * clk_half);
      end else if (k == 9) begin
        // A long reset: core registers answer with an error and change nothing
        fork
          core_reset_pulse(400, 0.3 * clk_half);
        join_none
        wait (fork_done);
        repeat (10) @(posedge pclk);
        reg_read(12'h004, v);
        if (v[0] != 1'b0)
          fail("STATUS shows the core up during its reset");
        reg_read(12'h000, v);
        apb_access(0, 12'h100, 32'd0, v, err, aborted);
        if (!err)
          fail("core register read during the core reset ends without error");
        set_data({52'h12345_0000_0001, 1'b1, 3'd0, 8'h61});
        apb_access(1, 12'h010, table_word(4'(1 << p), 2, 2), v, err, aborted);
        if (!err)
          fail("TABLE write during the core reset ends without error");
        apb_access(1, 12'h014, 32'h0000_0F0F, v, err, aborted);
        if (!err)
          fail("CLEAR write during the core reset ends without error");
        wait (rst_n);
      end else begin
        core_reset_pulse(64, 0.3 * clk_half);
      end
      wait (fork_done);
      after_core_reset();

      if (k % 2 == 0 || k >= 8) begin
        table_write(4'(1 << p), 3, 0, 64'h0000_0001_0000_0ABC);
        table_write(4'(1 << p), 4, 0, 64'h0000_0001_01FF_F123);
        table_write(4'(1 << p), 5, 0, {55'd0, 1'b1, 2'd0, 6'd20});
        enable_ports(4'(1 << p), 24'd0);
        s = att2_request(p);
        probe(p, s, word);
        outcome = att2_outcome(p, s, word, old_v, new_v);
        if (outcome < 0)
          fail($sformatf("port %0d: core reset %0d cycles into a table write left a partial write: %s",
                         p, offset, hex192(word)));
        if (outcome == 0 && !fork_aborted && !fork_err)
          fail($sformatf("port %0d: completed table write lost", p));
        m.att[p][2] = outcome ? new_v : old_v;
        $display("core reset %0d cycles into a table write: %s entry", offset,
                 outcome ? "new" : "old");
      end else begin
        // A window enable cut by the reset must not come back afterwards
        table_write(4'(1 << p), 3, 2, 64'h0000_0003_0000_0000);
        table_write(4'(1 << p), 4, 2, 64'h0000_0003_0000_0FFF);
        enable_ports(4'(1 << p), 24'd0);
        s = g.ig_request(p, 1); s.word[95:32] = 64'h0000_0003_0000_0100;
        expect_code(p, 0, s, ERR_NO_WINDOW);
        send_one(p, 0, s, 2);
        s = g.ig_request(p, 0); s.word[95:32] = 64'h0000_0003_0000_0200;
        send_one(p, 0, s, 2);
        drain(300, 1);
      end
    end

    // Core resets while port 2 ingress streams
    write_windows(4'hF);
    enable_ports(4'hF, 24'd0);
    gen_weight = '{2, 2, 0};
    for (int k = 0; k < 2; k++) begin
      gen_on[2][0] = 1;
      wait_cycles(120 + 7 * k);
      junk_down = 1;
      core_reset_pulse(64, (0.1 + 0.2 * real'(k)) * clk_half);
      junk_down = 0;
      after_core_reset();
      wait_cycles(20);
      check_credits_idle();
      check_all_registers();
      write_windows(4'hF);
      enable_ports(4'hF, 24'd0);
      gen_on[2][0] = 1;
      wait_cycles(100);
      gen_on[2][0] = 0;
      drain(1000, 1);
      check_credits_idle();
    end

    if (case_on("reset_unsupported"))
      unsupported_reset(64, 0.3 * clk_half);

    // Repeated core resets in mid-traffic
    write_windows(4'hF);
    enable_ports(4'hF, 24'd0);
    gen_weight = '{2, 2, 0};
    for (int k = 0; k < 3; k++) begin
      traffic(1);
      wait_cycles(300 + g.urange(0, 300));
      junk_down = 1;
      core_reset_pulse(64 + k, 0.1 + 0.25 * real'(k) * clk_half);
      junk_down = 0;
      after_core_reset();
      wait_cycles(20);
      check_credits_idle();
      check_all_registers();
      write_windows(4'hF);
      enable_ports(4'hF, 24'd0);
    end
    traffic(1);
    wait_cycles(400);
    traffic(0);
    drain(2000, 1);
    check_credits_idle();
    starve(0, 1, 0);
    starve(3, 0, 1);
    check_all_registers();

    // Scan mode bypasses every reset synchronizer, so the ready level
    // rises two edges earlier than in functional mode.
    scan_mode = 1'b1;
    core_reset_pulse(64, 0.3 * clk_half);
    after_core_reset();
    wait_cycles(20);
    check_credits_idle();

    // Resets of one edge in scan mode while port 2 ingress streams.
    // The reset pin reaches every flip-flop directly here, so nothing
    // in flight at that edge may leave, be counted or be reported.
    // No APB access is open across these resets, so the minimum
    // length that protects the handshake does not apply.
    gen_weight = '{2, 2, 0};
    gen_errors = 40;
    for (int k = 0; k < 3; k++) begin
      write_windows(4'b0101);
      enable_ports(4'b0101, 24'd0);
      gen_on[2][0] = 1;
      gen_on[0][0] = 1;
      gen_on[0][1] = 1;
      wait_cycles(40 + 3 * k);
      junk_down = 1;
      core_reset_pulse(1, (0.2 + 0.25 * real'(k)) * clk_half);
      junk_down = 0;
      after_core_reset();
      wait_cycles(20);
      check_credits_idle();
      check_events(2);
      check_capture(2);
      check_capture(0);
    end
    if (case_on("scan_unsupported"))
      unsupported_reset(1, 0.3 * clk_half);
    gen_errors = 0;
    scan_mode = 1'b0;
    core_reset_pulse(64, 0.3 * clk_half);
    after_core_reset();
    wait_cycles(20);
    check_credits_idle();
  endtask

  // ---------------------------------------------------------------
  // Random mix with errors
  // ---------------------------------------------------------------
  task automatic test_random();
    base_config(24'd0);
    gen_errors = 10;
    gen_weight = '{g.urange(1, 4), g.urange(1, 4), 0};
    gen_depth  = g.urange(2, 8);
    job_min    = 1;
    job_max    = g.urange(10, 80);
    split_pct  = g.urange(0, 60);
    traffic(1);
    wait_cycles(3000);
    traffic(0);
    drain(3000, 1);
    check_credits_idle();
    check_all_registers();
  endtask

  // ---------------------------------------------------------------
  // Partner resets in mid-traffic
  // ---------------------------------------------------------------
  task automatic partner_drop(input int p, input int side, input int length);
    partner_up[p][side] = 1'b0;
    wait_cycles(length);
    partner_up[p][side] = 1'b1;
  endtask

  task automatic test_partner_reset();
    int lengths[10] = '{1, 1, 2, 3, 4, 5, 6, 9, 16, 40};
    int p;
    int side;
    int length;

    base_config(24'd0);
    gen_weight = '{2, 2, 0};
    gen_depth  = 6;
    split_pct  = 25;
    junk_down  = 1;
    traffic(1);
    wait_cycles(300);

    // One edge at a time, down for one cycle up to forty
    for (int k = 0; k < 30; k++) begin
      p      = g.urange(0, 3);
      side   = g.urange(0, 1);
      length = lengths[k % 10];
      if (k % 4 == 3)
        for (int c = 0; c < 3; c++)
          target[p][side][c] = g.urange(9, 14);
      partner_drop(p, side, length);
      wait_cycles(g.urange(12, 90));
    end

    // Both edges of a port, then two ports at once
    partner_up[1][0] = 1'b0;
    partner_up[1][1] = 1'b0;
    wait_cycles(3);
    partner_up[1][0] = 1'b1;
    wait_cycles(2);
    partner_up[1][1] = 1'b1;
    wait_cycles(80);
    partner_up[0][1] = 1'b0;
    partner_up[3][0] = 1'b0;
    wait_cycles(1);
    partner_up[0][1] = 1'b1;
    partner_up[3][0] = 1'b1;
    wait_cycles(80);

    traffic(0);
    drain(3000, 1);
    junk_down = 0;
    $display("partner resets: %0d headers lost in flight over %0d edge drops", cut_total, cut_seq);
    check_credits_idle();
    check_all_registers();

    // Errors in flight toward a dropped edge give no credit back
    set_targets(9);
    for (int q = 0; q < 4; q++)
      for (int s2 = 0; s2 < 2; s2++) begin
        partner_up[q][s2] = 1'b0;
      end
    wait_cycles(4);
    for (int q = 0; q < 4; q++)
      for (int s2 = 0; s2 < 2; s2++)
        partner_up[q][s2] = 1'b1;
    wait_cycles(20);
    clear_regs(4'hF, 4'hF);
    gen_errors = 30;
    traffic(1);
    for (int k = 0; k < 12; k++) begin
      wait_cycles(g.urange(20, 60));
      partner_drop(g.urange(0, 3), g.urange(0, 1), lengths[g.urange(0, 9)]);
    end
    traffic(0);
    gen_errors = 0;
    drain(3000, 1);
    check_credits_idle();
    for (int q = 0; q < 4; q++)
      check_events(q);

    // Exactly the advertised credits are used after the drops
    starve(2, 1, 0);
    starve(2, 0, 1);
  endtask

  // ---------------------------------------------------------------
  // Timeouts under load
  // ---------------------------------------------------------------
  // Port 2 egress reads launched while aging is off all expire at the
  // same step once a period is set, and are handled lowest tag first.
  // Tag 0 is probed by non-final completions, which are dropped once
  // its timeout reaches the completion check. Tags from PENDING_LOST
  // up are then answered in order while their expiry still waits
  // behind the lower ones, each free reaching the allocator several
  // cycles before that tag's turn. Each of them must end with its
  // completion alone, so exactly PENDING_LOST timeouts are reported.
  localparam int PENDING_LOST = 26;
  localparam int PENDING_STEP = 48;

  task automatic pending_race();
    job_t         j;
    logic [127:0] h;
    logic [191:0] request [TAGS];
    longint       period_set;
    int           waited;

    enable_ports(4'b0100, 24'd0);
    table_write(4'b0100, 7, 0, 64'd3);
    clear_regs(4'b0100, 4'b0100);
    hold_cpl[2][0]     = 1;
    strict_alloc[2][1] = 1;
    expire_hold[2]     = 1;
    for (int i = 0; i < TAGS; i++) begin
      tmp_send = g.eg_request(2, 1);
      push_send(2, 1, 1, tmp_send);
    end
    wait_jobs(2, 0, TAGS);
    for (int i = 0; i < TAGS; i++) begin
      j = take_job(2, 0);
      if (job_tag(j) != i)
        fail($sformatf("port 2 egress: read %0d got tag %0d", i, job_tag(j)));
      request[i] = j.request;
    end

    live_port    = 2;
    live_side    = 0;
    live_request = request[0];
    live_loose   = 1;
    live_on      = 1;
    wait_cycles(20);
    enable_ports(4'b0100, 24'(PENDING_STEP));
    period_set = cycle;
    waited = 0;
    while (cycle - last_out[2][1] < 4) begin
      wait_cycles(1);
      waited++;
      if (waited > 500)
        fail("port 2 egress: tag 0 never timed out");
    end
    live_on = 0;
    send_clear(2, 0, 2);
    $display("port 2 egress: tag 0 timed out %0d cycles after the period was set", cycle - period_set);

    for (int t = PENDING_LOST; t < TAGS; t++) begin
      tmp_send = g.south_completion(2, request[t], 1);
      push_send(2, 0, 2, tmp_send);
    end
    wait_cycles(TAGS + 40);
    for (int t = 0; t < PENDING_LOST; t++) begin
      h        = '0;
      h[71:64] = {m.tags[2][DIR_EG][t].gen, 7'(t)};
      m.expire(2, DIR_EG, t);
      note_error(2, DIR_EG, ERR_TIMEOUT, h, 0);
    end
    enable_ports(4'b0100, 24'd0);
    expire_hold[2] = 0;
    drain(400, 1);
    live_loose         = 0;
    hold_cpl[2][0]     = 0;
    strict_alloc[2][1] = 0;
    table_write(4'b0100, 7, 0, 64'd3);
    check_events(2);
    check_capture(2);
  endtask

  task automatic test_timeouts();
    base_config(24'd64);
    table_write(4'hF, 7, 0, 64'd3);
    pending_race();
    enable_ports(4'b0100, 24'd64);
    cap_loose   = 1;
    race_window = 40;

    // Completions queue for hundreds of cycles here, so the order of
    // late messages and expiries is not known closely enough for the
    // lowest-free check.
    lowest_on   = 0;
    m.quarantine_loose = 1;
    gen_errors = 5;
    gen_weight = '{1, 2, 0};
    gen_depth  = 6;
    job_min    = 1;
    job_max    = 60;
    split_pct  = 30;
    lose_pct   = 4;
    slow_pct   = 10;
    traffic(1);
    wait_cycles(2000);
    traffic(0);
    lose_pct = 0;
    slow_pct = 0;
    drain(3000, 1);

    // Every lost request has timed out in the bridge and the model
    wait_cycles(4 * 64 + 200);
    check_credits_idle();
    check_all_registers();

    cap_loose   = 0;
    race_window = 6;
    lowest_on   = 1;
    m.quarantine_loose = 0;
  endtask

  // ---------------------------------------------------------------
  // Every tag of every stream: pick order, timeout window, strays
  // ---------------------------------------------------------------
  // Three tags in four are answered just inside three periods, the
  // fourth once the timeout must have passed, counting one cycle of
  // handling for each tag that expires with it.
  task automatic sweep_pass(input int lost, input int period, input int count);
    send_t s;
    job_t  j;
    logic [191:0] kept [4][2];
    int    kept_tag [4][2];

    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++)
        strict_alloc[p][side] = 1;
    sweep_delay  = 3 * period - 20;
    sweep_late   = 4 * period + 48;
    sweep_lost = lost;
    for (int i = 0; i < count; i++)
      for (int p = 0; p < 4; p++) begin
        tmp_send = g.ig_request(p, 1);
        push_send(p, 0, 1, tmp_send);
        tmp_send = g.eg_request(p, 1);
        push_send(p, 1, 1, tmp_send);
      end
    wait_cycles(200);
    for (int p = 0; p < 4; p++)
      if (m.busy_count(p, DIR_IG) != count || m.busy_count(p, DIR_EG) != count)
        fail($sformatf("port %0d: tags in use %0d and %0d after the sweep, expected %0d",
                       p, m.busy_count(p, DIR_IG), m.busy_count(p, DIR_EG), count));
    sweep_lost = -1;
    drain(1500, 1);

    // One new request per stream, then repeats of every answered
    // completion: each finds its tag free and is dropped
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++)
        hold_cpl[p][side] = 1;
    for (int p = 0; p < 4; p++) begin
      tmp_send = g.ig_request(p, 1);
      push_send(p, 0, 1, tmp_send);
      tmp_send = g.eg_request(p, 1);
      push_send(p, 1, 1, tmp_send);
    end
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++) begin
        wait_jobs(p, side, 1);
        j = take_job(p, side);
        kept[p][side]     = j.request;
        kept_tag[p][side] = side == 1 ? int'(j.request[174:168]) : int'(j.request[108:102]);
      end
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++)
        for (int t = 0; t < count; t++)
          if (t != kept_tag[p][side] && t % 4 != lost) begin
            s = side == 1 ? g.north_completion(p, sweep_req[p][side][t], 1)
                          : g.south_completion(p, sweep_req[p][side][t], 1);
            push_send(p, side, 2, s);
          end
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++) begin
        s = side == 1 ? g.north_completion(p, kept[p][side], 1)
                      : g.south_completion(p, kept[p][side], 1);
        push_send(p, side, 2, s);
        hold_cpl[p][side]     = 0;
        strict_alloc[p][side] = 0;
      end
    drain(2000, 1);
  endtask

  // ---------------------------------------------------------------
  // Late completions of every tag in both generations
  // ---------------------------------------------------------------
  // Every stream launches a read on each of its 128 tags with aging
  // off, and one period write then ages them together, so each stream
  // expires its tags lowest first, one per cycle. The next round is
  // launched before the late completions of this one, so a tag whose
  // stale bit a late message did not clear is held back at its next
  // timeout and is missing from the round after. The late completions
  // follow at a fixed distance from the timeout of tag 0 of port 2
  // ingress, one cycle more in the last two rounds, so that each late
  // bit is read at both parities of the cycle count since its notice.
  // In the last launch a failing read takes each tag first.
  localparam int LATE_PERIOD = 8;
  localparam int LATE_ROUNDS = 4;

  logic [191:0] round_req [2][4][2][TAGS];

  function automatic send_t failing_read(int p, int from);
    send_t s;
    if (from == 0) begin
      s = g.ig_request(p, 1);
      s.word[95:32] = 64'h0000_0003_0000_0000 | (g.rnd64() & 64'hFFC);
    end else begin
      s = g.eg_request(p, 1);
      s.word[127:120] = 8'h92;
    end
    return s;
  endfunction

  task automatic round_launch(input int slot, input bit with_failures);
    job_t j;
    for (int t = 0; t < TAGS; t++) begin
      if (with_failures) begin
        for (int p = 0; p < 4; p++)
          for (int from = 0; from < 2; from++) begin
            tmp_send = failing_read(p, from);
            push_send(p, from, 1, tmp_send);
          end
        wait_cycles(8);
      end
      for (int p = 0; p < 4; p++) begin
        tmp_send = g.ig_request(p, 1);
        push_send(p, 0, 1, tmp_send);
        tmp_send = g.eg_request(p, 1);
        push_send(p, 1, 1, tmp_send);
      end
      if (with_failures)
        wait_cycles(1);
    end
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++) begin
        wait_jobs(p, side, TAGS);
        for (int t = 0; t < TAGS; t++) begin
          j = take_job(p, side);
          round_req[slot][p][side][job_tag(j)] = j.request;
        end
        if (m.busy_count(p, 1 - side) != TAGS)
          fail($sformatf("port %0d side %0d: %0d tags in use, expected %0d", p, side,
                         m.busy_count(p, 1 - side), TAGS));
      end
  endtask

  task automatic round_timeout(input int slot, output longint seen);
    logic [127:0] h;
    int           waited;

    // Probe on tag 0 of port 2 ingress
    live_port    = 2;
    live_side    = 1;
    live_request = round_req[slot][2][1][0];
    live_loose   = 1;
    live_on      = 1;
    wait_cycles(20);
    table_write(4'hF, 6, 0, port_data(1, 8'h20, 24'(LATE_PERIOD)));
    waited = 0;
    while (cycle - last_out[2][0] < 4) begin
      wait_cycles(1);
      waited++;
      if (waited > 500)
        fail("port 2 ingress: tag 0 never timed out");
    end
    seen    = cycle;
    live_on = 0;
    send_clear(2, 1, 2);

    // Every tag of every stream expired
    while (cycle < seen + 140)
      wait_cycles(1);
    for (int p = 0; p < 4; p++)
      for (int d = 0; d < 2; d++)
        for (int t = 0; t < TAGS; t++) begin
          h        = '0;
          h[71:64] = {m.tags[p][d][t].gen, 7'(t)};
          m.expire(p, d, t);
          note_error(p, d, ERR_TIMEOUT, h, 0);
        end
    live_loose = 0;
    table_write(4'hF, 6, 0, port_data(1, 8'h20, 24'd0));
  endtask

  task automatic round_answer(input int slot);
    for (int t = 0; t < TAGS; t++)
      for (int p = 0; p < 4; p++) begin
        tmp_send = g.north_completion(p, round_req[slot][p][1][t], 1);
        push_send(p, 1, 2, tmp_send);
        tmp_send = g.south_completion(p, round_req[slot][p][0][t], 1);
        push_send(p, 0, 2, tmp_send);
      end
    drain(1000, 0);
  endtask

  task automatic late_rounds();
    longint seen;
    longint due;

    for (int p = 0; p < 4; p++) begin
      expire_hold[p] = 1;
      for (int side = 0; side < 2; side++) begin
        hold_cpl[p][side]     = 1;
        strict_alloc[p][side] = 1;
      end
    end
    cap_loose = 0;
    clear_regs(4'hF, 4'hF);
    table_write(4'hF, 7, 0, 64'd3);
    table_write(4'hF, 6, 0, port_data(1, 8'h20, 24'd0));

    // Rounds overlap: launch, timeout, next launch, late completions
    round_launch(0, 0);
    for (int round = 0; round < LATE_ROUNDS; round++) begin
      round_timeout(round % 2, seen);
      round_launch((round + 1) % 2, round == LATE_ROUNDS - 1);
      due = seen + (round < LATE_ROUNDS - 1 ? 460 : 1600) + (round >= 2 ? 1 : 0);
      if (cycle > due)
        fail($sformatf("bench case: late completions of round %0d due at cycle %0d, now %0d",
                       round, due, cycle));
      while (cycle < due)
        wait_cycles(1);
      round_answer(round % 2);
    end
    round_answer(LATE_ROUNDS % 2);

    for (int p = 0; p < 4; p++) begin
      expire_hold[p] = 0;
      for (int side = 0; side < 2; side++) begin
        hold_cpl[p][side]     = 0;
        strict_alloc[p][side] = 0;
      end
    end
    cap_loose = 1;
    enable_ports(4'hF, 24'd100);
  endtask

  task automatic test_tag_sweep();
    base_config(24'd100);
    table_write(4'hF, 7, 0, 64'd3);
    cap_loose = 1;
    split_pct = 0;
    job_min   = 2;
    job_max   = 12;
    clear_regs(4'hF, 4'hF);
    sweep_pass(1, 100, TAGS);

    // One tag short, so that the last launch carries generation 0
    // while the tags that timed out before are answered with 1
    table_write(4'hF, 7, 0, 64'd3);
    sweep_pass(3, 100, TAGS - 1);
    table_write(4'hF, 7, 0, 64'd3);
    sweep_pass(2, 100, TAGS);
    late_rounds();
    check_credits_idle();
    check_all_registers();
  endtask

  // ---------------------------------------------------------------
  // Test processes
  // ---------------------------------------------------------------
  // One process per test keeps each generated function small.
  bit test_start = 0;
  bit test_done = 0;

  initial begin wait (test_start); if (test_name == "workload")   begin test_workload();   test_done = 1; end end
  initial begin wait (test_start); if (test_name == "errors")     begin test_errors();     test_done = 1; end end
  initial begin wait (test_start); if (test_name == "tags")       begin test_tags();       test_done = 1; end end
  initial begin wait (test_start); if (test_name == "tables")     begin test_tables();     test_done = 1; end end
  initial begin wait (test_start); if (test_name == "apb_reset")  begin test_apb_reset();  test_done = 1; end end
  initial begin wait (test_start); if (test_name == "core_reset") begin test_core_reset(); test_done = 1; end end
  initial begin wait (test_start); if (test_name == "random")     begin test_random();     test_done = 1; end end
  initial begin wait (test_start); if (test_name == "partner_reset") begin test_partner_reset(); test_done = 1; end end
  initial begin wait (test_start); if (test_name == "timeouts")   begin test_timeouts();   test_done = 1; end end
  initial begin wait (test_start); if (test_name == "tag_sweep")  begin test_tag_sweep();  test_done = 1; end end

  // ---------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------
  initial begin
    real period;
    int  watchdog;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("only=%s", only_case));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    m = new();
    g = new(m, seed);
    clk_half   = period / 2.0;
    pclk_half  = 5.0 + 0.0173 * real'(seed % 5) - 0.0311;
    pclk_phase = 0.37 + 0.113 * real'(seed % 7);

    // Idle levels
    s_ig_valid   = '0;
    s_ig_class   = '0;
    s_ig_hdr     = '0;
    s_ig_desc    = '0;
    s_eg_credit  = '0;
    n_ig_credit  = '0;
    n_eg_valid   = '0;
    n_eg_class   = '0;
    n_eg_hdr     = '0;
    s_tl_ready   = '0;
    n_xbar_ready = '0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    scan_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    apb_check    = 1;
    apb_core_waits_max = 0;
    apb_core_waits_min = 1000;
    cycle        = 0;
    ready_rise   = -1;
    rst_hist     = '0;
    lat_max      = 0;
    gen_depth    = 4;
    gen_weight   = '{3, 2, 0};
    job_min      = 4;
    job_max      = 24;
    split_pct    = 25;
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < 2; side++) begin
        partner_up[p][side] = 1'b1;
        hold_ret[p][side]   = 0;
        hold_cpl[p][side]   = 0;
        gen_on[p][side]     = 0;
        up[p][side]         = 0;
        rr[p][side]         = 0;
        strict_alloc[p][side] = 0;
        probe_on[p][side]     = 0;
        grace[p][side]        = 0;
        up_cycle[p][side]     = 0;
        cut_budget[p][side]   = 0;
        ghost[p][side]        = 0;
        fail_np_open[p][side] = 0;
        fail_np_stamp[p][side] = 0;
        blind_until[p][side]  = 0;
        either_on[p][side]    = 0;
        switched[p][side]     = 0;
        probe_got[p][side]    = 0;
        last_out[p][side]     = 0;
        junk_count[p][side]   = 0;
        scan_from[p][side]    = 0;
        for (int c = 0; c < 3; c++) begin
          send_count[p][side][c] = 0;
          held[p][side][c] = 0;
          adv[p][side][c]  = 0;
          pend[p][side][c] = 0;
          owed[p][side][c] = 0;
          stage[p][side][c] = 0;
        end
      end
    set_targets(9);
    for (int p = 0; p < 4; p++) begin
      cap_unknown[p] = 0;
      expire_hold[p] = 0;
    end
    m.power_up();
    for (int p = 0; p < 4; p++)
      clear_expected_events(p);

    case (test_name)
      "workload":   watchdog = 60000;
      "errors":     watchdog = 60000;
      "tags":       watchdog = 120000;
      "tables":     watchdog = 60000;
      "apb_reset":  watchdog = 60000;
      "core_reset": watchdog = 110000;
      "random":     watchdog = 60000;
      "partner_reset": watchdog = 60000;
      "timeouts":   watchdog = 60000;
      "tag_sweep":  watchdog = 60000;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    fork
      begin
        #(2.0 * clk_half * watchdog);
        fail($sformatf("watchdog after %0d cycles in test %s", watchdog, test_name));
      end
    join_none

    // Power-up resets, asserted before the clocks start. The falling
    // edge clears the reset synchronizers at once, so that no register
    // state from power-up reaches the first clock edge.
    #(1.0);
    rst_n    = 1'b0;
    preset_n = 1'b0;
    #(1.0);
    clocks_on = 1;
    #(40.0);
    preset_n = 1'b1;
    #(2.0 * clk_half * 70 + 0.21);
    rst_n = 1'b1;
    rst_hist   = '0;
    bench_live = 1;
    wait_core_up();
    wait_cycles(20);

    test_start = 1;
    wait (test_done);

    $display("core register wait states %0d to %0d, ready rise %0d cycles after reset",
             apb_core_waits_min, apb_core_waits_max, ready_rise);
    $display("tag picks checked against the lowest free index: %0d", lowest_checks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
