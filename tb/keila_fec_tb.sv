// Keila-FEC top-level testbench
/* verilator lint_off ZERODLY */

package keila_tb_pkg;

  typedef logic [9:0]    symbol_t;
  typedef logic [511:0]  flit_t;

  localparam logic [15:0] NULL_CRC = 16'h3624;
  localparam flit_t       NULL_FLIT = {NULL_CRC, 496'd0};

  int      gf_exp [2048];
  int      gf_log [1024];
  symbol_t generator [31];

  function automatic symbol_t gf_mul(symbol_t a, symbol_t b);
    if (a == 0 || b == 0)
      return '0;
    return symbol_t'(gf_exp[gf_log[a] + gf_log[b]]);
  endfunction

  // Build the field tables and g(x) = (x - alpha^0) ... (x - alpha^29)
  function automatic void gf_setup();
    int value;
    value = 1;
    for (int i = 0; i < 1023; i++) begin
      gf_exp[i] = value;
      gf_exp[i + 1023] = value;
      gf_log[value] = i;
      value = value << 1;
      if ((value & 'h400) != 0)
        value = value ^ 'h409;
    end
    gf_exp[2046] = gf_exp[0];
    gf_exp[2047] = gf_exp[1];
    gf_log[0] = 0;

    for (int k = 0; k < 31; k++)
      generator[k] = '0;
    generator[0] = 10'd1;
    for (int j = 0; j < 30; j++) begin
      for (int k = j + 1; k > 0; k--)
        generator[k] = generator[k - 1] ^ gf_mul(symbol_t'(gf_exp[j]), generator[k]);
      generator[0] = gf_mul(symbol_t'(gf_exp[j]), generator[0]);
    end
  endfunction

  // CRC-16 over flit bits 0 to 495, bit 0 first
  function automatic logic [15:0] flit_crc(flit_t flit);
    logic [15:0] state;
    logic feedback;
    state = 16'hFFFF;
    for (int b = 0; b < 496; b++) begin
      feedback = state[15] ^ flit[b];
      state = {state[14:0], 1'b0};
      if (feedback)
        state = state ^ 16'h1021;
    end
    return state;
  endfunction

  function automatic flit_t random_flit();
    flit_t flit;
    for (int w = 0; w < 16; w++)
      flit[32 * w +: 32] = $urandom();
    flit[0] = 1'b1;
    flit[511:496] = flit_crc(flit);
    return flit;
  endfunction

  // Link form of a data flit: its number XORed into CRC bits 7:0
  function automatic flit_t on_link(flit_t flit, logic [7:0] number);
    flit[503:496] = flit[503:496] ^ number;
    return flit;
  endfunction

  function automatic logic [19:0] link_word(logic [7:0] first_seq, logic [1:0] ack_kind,
                                            logic [7:0] ack_seq, logic is_null, logic reply);
    return {reply, is_null, ack_seq, ack_kind, first_seq};
  endfunction

  function automatic int seq_diff(int a, int b);
    return (a - b) & 255;
  endfunction

endpackage

module keila_fec_tb;
  timeunit 1ps;
  timeprecision 1fs;

  import keila_tb_pkg::*;

  localparam int PORTS = 16;
  localparam int PEER_WINDOW = 120;

  // A variable bound keeps the port loops rolled up
  int nports = PORTS;

  localparam int LINK_DOWN = 0;
  localparam int LINK_RESTARTING = 1;
  localparam int LINK_RUNNING = 2;

  localparam int END_PLAIN = 0;
  localparam int END_REQUEST = 1;
  localparam int END_REPLY = 2;
  localparam int END_FAILED = 3;

  // A reply that ends this close to the quiet time's end can already count
  localparam int REPLY_MARGIN = 1500;

  // Latency rounds start this many clk_pcs cycles after the bus's idle cycle
  localparam int LATENCY_IDLE_LEAD = 172;

  localparam int C_CORRECTED = 0;
  localparam int C_UNCORRECTABLE = 1;
  localparam int C_DROPPED = 2;
  localparam int C_CRC_FAIL = 3;

  // DUT ports
  logic         clk_core = 1'b0;
  logic         clk_pcs = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_pcs_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         pcs_valid = 1'b0;
  logic [199:0] pcs_data = '0;
  logic [27:0]  pcs_tag = '0;
  logic         rxf_valid;
  logic         rxf_ready = 1'b0;
  logic [511:0] rxf_data;
  logic [3:0]   rxf_port;
  logic [7:0]   rxf_seq;
  logic         rxa_valid;
  logic [3:0]   rxa_port;
  logic [1:0]   rxa_kind;
  logic [7:0]   rxa_seq;
  logic         txi_valid = 1'b0;
  logic         txi_ready;
  logic [511:0] txi_data = '0;
  logic [3:0]   txi_port = '0;
  logic         txo_valid;
  logic         txo_ready = 1'b0;
  logic [511:0] txo_data;
  logic [3:0]   txo_port;
  logic         txo_first;
  logic [19:0]  txo_link;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  keila_fec dut (
    .clk_core   (clk_core),
    .clk_pcs    (clk_pcs),
    .clk_cfg    (clk_cfg),
    .scan_clk   (scan_clk),
    .rst_core_n (rst_core_n),
    .rst_pcs_n  (rst_pcs_n),
    .rst_cfg_n  (rst_cfg_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .pcs_valid  (pcs_valid),
    .pcs_data   (pcs_data),
    .pcs_tag    (pcs_tag),
    .rxf_valid  (rxf_valid),
    .rxf_ready  (rxf_ready),
    .rxf_data   (rxf_data),
    .rxf_port   (rxf_port),
    .rxf_seq    (rxf_seq),
    .rxa_valid  (rxa_valid),
    .rxa_port   (rxa_port),
    .rxa_kind   (rxa_kind),
    .rxa_seq    (rxa_seq),
    .txi_valid  (txi_valid),
    .txi_ready  (txi_ready),
    .txi_data   (txi_data),
    .txi_port   (txi_port),
    .txo_valid  (txo_valid),
    .txo_ready  (txo_ready),
    .txo_data   (txo_data),
    .txo_port   (txo_port),
    .txo_first  (txo_first),
    .txo_link   (txo_link),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  //--------------------------------------------------------------------------
  // Run state
  //--------------------------------------------------------------------------

  string   test_name = "";
  int      error_count = 0;
  bit      finished = 1'b0;

  real     core_period = 941.0;
  real     pcs_period = 941.0;
  real     pcs_ppm = 0.0;
  real     pcs_slip = 0.0;
  real     cfg_period = 8000.0;
  real     scan_period = 10000.0;
  bit      clocks_ready = 1'b0;
  bit      pcs_hold = 1'b0;
  bit      scan_running = 1'b0;
  bit      mode_b = 1'b0;
  // Release the three resets in one instant at the start of a run, as at power-on
  bit      resets_together = 1'b0;

  longint  core_cycle = 0;
  longint  pcs_cycle = 0;
  longint  cfg_cycle = 0;
  realtime last_cfg_edge = 0;
  realtime reset_event_time = -1.0e12;
  bit      core_checks_on = 1'b0;

  // Register settings as the bench last wrote them
  logic [15:0] port_enable = 16'hFFFF;
  logic [15:0] port_enable_written = 16'hFFFF;
  int      retry_timeout = 4096;
  int      group_wait = 512;
  int      group_wait_before = 512;
  longint  group_wait_changed = 0;

  //--------------------------------------------------------------------------
  // Reporting
  //--------------------------------------------------------------------------

  function automatic void note(string text);
    $display("[%9.3f us] %s", $realtime / 1.0e6, text);
  endfunction

  function automatic void fail(string text);
    error_count++;
    $display("[%9.3f us] ERROR %s", $realtime / 1.0e6, text);
  endfunction

  // Stop early once the errors pile up
  always @(error_count) begin : error_limit
    if (error_count >= 20 && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL (%0d errors, stopped early)", error_count);
      $fatal(1, "bench failed");
    end
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0) begin
      note($sformatf("%s run complete", test_name));
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "bench failed");
    end
  endtask

  function automatic int share_size(logic [15:0] enables);
    int count;
    int shares;
    count = $countones(enables);
    shares = 1;
    while (shares < count)
      shares = shares * 2;
    if (shares == 1)
      return 255;
    return 256 / shares;
  endfunction

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  // Check the design's assertions only once the resets have reached every register.
  // Before that a gate-level run from a random start holds whatever its registers started
  // with, and a partition's assertion fired at time 0 on the final netlist of the top.
  initial begin : assertions_held
    $assertoff;
  end

  initial begin : core_clock
    wait (clocks_ready);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin : pcs_clock
    wait (clocks_ready);
    #(pcs_period * real'($urandom_range(999, 0)) / 1000.0);
    forever begin
      if (pcs_hold)
        wait (!pcs_hold);
      clk_pcs = 1'b1;
      #(pcs_period / 2.0);
      clk_pcs = 1'b0;
      #(pcs_period / 2.0 + pcs_slip);
      pcs_slip = 0.0;
    end
  end

  initial begin : cfg_clock
    wait (clocks_ready);
    #(cfg_period * real'($urandom_range(999, 0)) / 1000.0);
    forever begin
      #(cfg_period / 2.0);
      clk_cfg = ~clk_cfg;
    end
  end

  initial begin : shift_clock
    wait (clocks_ready);
    forever begin
      if (!scan_running)
        wait (scan_running);
      #(scan_period / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  always @(posedge clk_cfg) begin
    cfg_cycle++;
    last_cfg_edge = $realtime;
  end

  // Set the PCS clock for the current rate, with the run's offset
  function automatic void set_pcs_rate(bit slow);
    pcs_period = core_period * (slow ? 2.0 : 1.0) * (1.0 + pcs_ppm * 1.0e-6);
  endfunction

  //--------------------------------------------------------------------------
  // Peer state
  //--------------------------------------------------------------------------

  // Peer transmit side, toward the DUT receiver (numbers unwrapped)
  flit_t   ptx_buf [PORTS][$];
  int      ptx_base [PORTS];
  int      ptx_resend [PORTS];
  realtime ptx_progress [PORTS];
  realtime ptx_nak_time [PORTS];
  int      ptx_nak_number [PORTS];
  int      gen_credit [PORTS];
  flit_t   peer_history [PORTS][256];
  int      peer_timeouts = 0;
  int      peer_stalls = 0;
  real     peer_timeout_ps = 6.0e6;
  real     nak_holdoff_ps = 2.0e6;

  // Peer receive side, of the DUT transmitter
  int      prx_expect [PORTS];
  bit      owe_valid [PORTS];
  logic [1:0] owe_kind [PORTS];
  logic [7:0] owe_seq [PORTS];
  int      owe_count [PORTS];
  int      link_state [PORTS];
  bit      peer_answered [PORTS];
  bit      peer_owe_reply [PORTS];
  bit      peer_inject_reply [PORTS];
  bit      peer_hold_replies [PORTS];
  realtime peer_reply_due [PORTS];
  realtime peer_request_due [PORTS];
  realtime peer_quiet_until [PORTS];
  realtime peer_deaf_until [PORTS];
  int      peer_cut [PORTS];
  int      peer_requests_ended [PORTS];
  int      peer_replies_ended [PORTS];
  bit      mute_verdicts [PORTS];
  int      rx_lose [PORTS];
  bit      rx_lose_in_replay [PORTS];
  bit      rx_loss_excuse [PORTS];
  int      peer_naks_sent = 0;
  int      naks_during_replay = 0;
  int      dut_null_verdicts [PORTS];
  longint  null_verdict_offer [PORTS];
  longint  txi_last_accept [PORTS];
  int      peer_null_verdicts = 0;
  int      restart_requests = 0;

  // Restart state of the DUT's ports as the peer can tell it
  realtime dut_release_time = 0;
  bit      dut_restarting [PORTS];
  bit      dut_answered [PORTS];
  bit      dut_may_reply [PORTS];
  bit      dut_resumed [PORTS];
  realtime dut_resume_time [PORTS];
  int      dut_replies [PORTS];
  int      dut_replies_restarting [PORTS];
  longint  dut_reply_cycle [PORTS];
  longint  dut_reply_stalls [PORTS];
  bit      dut_reply_late [PORTS];
  bit      peer_spoke_since_request [PORTS];
  bit      peer_reply_in_time [PORTS];
  int      spare_low [PORTS][$];
  int      dut_e [PORTS];
  int      requests_after_resume [PORTS];
  bit      reply_verdict_due [PORTS];
  longint  reply_due_cycle [PORTS];
  longint  reply_due_stalls [PORTS];
  int      link_verdicts [PORTS];
  int      link_verdict_kind [PORTS];
  int      link_verdict_seq [PORTS];

  // Faults for the peer's next codeword on a port
  int      fault_errors [PORTS];
  int      fault_zone [PORTS];
  int      fault_crc_flit [PORTS];
  int      fault_seq_shift [PORTS];
  int      fault_rewind [PORTS];
  int      fault_crc_expect [PORTS];
  int      fault_cut [PORTS];
  bit      fault_cut_request [PORTS];
  realtime lossy_until [PORTS];
  int      background_errors = 0;
  int      background_uncorrectable = 0;

  // Codeword streams on the PCS bus
  symbol_t cw_sym [PORTS][544];
  symbol_t scratch [544];
  bit      cw_active [PORTS];
  int      cw_pos [PORTS];
  int      cw_first_number [PORTS];
  int      cw_data_count [PORTS];
  int      cw_kind [PORTS];
  int      cw_cut_at [PORTS];
  longint  cw_end_cycle [PORTS];
  int      back_to_back [PORTS];
  int      pause_at [PORTS];
  int      pause_length [PORTS];
  longint  resume_cycle [PORTS];
  longint  start_cycle [PORTS];
  longint  gate_cycles = 0;
  bit      tdm = 1'b0;
  int      slot_last [4];
  int      end_ports [$];
  int      end_kind [$];
  int      end_first [$];
  int      end_count [$];
  longint  codewords_sent = 0;

  // DUT transmit scoreboard
  flit_t   dtx_expect [PORTS][$];
  flit_t   dtx_history [PORTS][256];
  bit      dtx_history_valid [PORTS][256];
  int      accepted_count [PORTS];
  int      acked_count [PORTS];
  int      cont_number [PORTS];
  bit      cont_valid [PORTS];
  int      replays_visible = 0;
  int      port_replays [PORTS];
  bit      replay_running [PORTS];
  int      replay_target [PORTS];
  int      replays_after_open_group = 0;
  bit      last_group_short [PORTS];
  bit      closed_early [PORTS];
  longint  disturbed_cycle [PORTS];
  longint  short_cycles [PORTS];
  longint  txi_accepted_total = 0;
  longint  txo_data_flits = 0;

  // DUT receive scoreboard
  flit_t   drx_expect [PORTS][$];
  int      drx_next [PORTS];
  bit      drx_blocked [PORTS];
  bit      verdict_seen [PORTS];
  int      verdict_e [PORTS];
  logic [9:0] rxa_queue [PORTS][$];
  int      verdict_count [PORTS];
  int      verdicts_expected [PORTS];
  bit      verdict_count_exact = 1'b1;
  int      null_codewords [PORTS];
  int      verdict_slack [PORTS];
  int      rxa_naks = 0;
  int      port_naks [PORTS];
  int      rxa_last_kind [PORTS];
  int      rxa_last_seq [PORTS];
  longint  delivered_total = 0;

  // Expected counters: certain and possible contributions
  int      count_sure [4];
  int      count_maybe [4];
  typedef struct {
    realtime at;
    int      corrected;
    int      uncorrectable;
    int      crc_fail;
  } pending_t;
  pending_t pending [$];
  realtime uncertain_until = 0;
  real     settle_ps = 3.0e6;
  int      replay_allowance = 2;

  // Latency and rate measurement
  bit      latency_on = 1'b0;
  int      lat_number [PORTS][$];
  realtime lat_time [PORTS][$];
  int      lat_parity [PORTS][$];
  int      lat_last [PORTS];
  int      lat_last_parity [PORTS];
  int      lat_seen [PORTS];
  int      lat_worst = -1;
  int      lat_samples = 0;
  bit      measure_on = 1'b0;
  int      mark_port = 0;
  realtime mark_time [$];
  longint  mark_count [$];

  // Core-side traffic
  bit      txi_on = 1'b0;
  logic [15:0] txi_ports = '0;
  logic [15:0] txi_early = '0;
  int      txi_budget = -1;
  int      restart_waiting = 0;
  int      txi_permille = 1000;
  int      txi_last_port = 0;
  bit      txi_taken = 1'b0;
  bit      txi_force = 1'b0;
  int      rxf_mode = 0;
  int      rxf_low_permille = 0;
  int      txo_permille = 1000;
  longint  txo_stalls = 0;
  int      txi_max_stall = 0;
  int      txi_stall_run = 0;

  // Group assembly on txo_*
  bit      grp_open [PORTS];
  int      grp_count [PORTS];
  logic [19:0] grp_link [PORTS];
  flit_t   grp_flits [PORTS][10];
  longint  grp_start [PORTS];
  longint  grp_offer [PORTS];
  int      grp_wait [PORTS];
  longint  txo_offer_cycle = 0;
  longint  grp_stall_base [PORTS];
  bit      grp_late_reported [PORTS];
  int      groups_done [PORTS];
  int      done_data [PORTS];
  int      done_first [PORTS];
  logic [19:0] done_link [PORTS];
  longint  done_start [PORTS];
  longint  done_end [PORTS];

  //--------------------------------------------------------------------------
  // Peer transmitter
  //--------------------------------------------------------------------------

  function automatic void add_counts(int corrected, int uncorrectable, int crc_sure, int crc_maybe);
    pending_t entry;
    count_maybe[C_CORRECTED] += corrected;
    count_maybe[C_UNCORRECTABLE] += uncorrectable;
    count_maybe[C_CRC_FAIL] += (crc_maybe > crc_sure) ? crc_maybe : crc_sure;
    if ($realtime < uncertain_until) begin
      count_maybe[C_DROPPED] += 1;
      return;
    end
    entry.at = $realtime;
    entry.corrected = corrected;
    entry.uncorrectable = uncorrectable;
    entry.crc_fail = crc_sure;
    pending.push_back(entry);
  endfunction

  // Settle contributions old enough to have been counted
  function automatic void settle_counts();
    while (pending.size() > 0 && $realtime - pending[0].at > settle_ps) begin
      count_sure[C_CORRECTED] += pending[0].corrected;
      count_sure[C_UNCORRECTABLE] += pending[0].uncorrectable;
      count_sure[C_CRC_FAIL] += pending[0].crc_fail;
      void'(pending.pop_front());
    end
  endfunction

  // Codewords near a reset may be lost: keep them as possible only
  function automatic void unsettle_counts(real hold_ps);
    count_maybe[C_DROPPED] += pending.size() + 4;
    pending.delete();
    uncertain_until = $realtime + hold_ps;
    verdict_count_exact = 1'b0;
  endfunction

  // Codeword under construction, c(i) in scratch[i]
  function automatic void scratch_clear();
    for (int i = 0; i < 544; i++)
      scratch[i] = '0;
  endfunction

  // Payload bit n is bit n mod 10 of c(n / 10)
  function automatic void scratch_put(int position, int width, flit_t bits);
    int n;
    for (int b = 0; b < width; b++) begin
      n = position + b;
      scratch[n / 10][n % 10] = bits[b];
    end
  endfunction

  // Fill c(514) to c(543) from the payload, c(0) being the highest power
  function automatic void scratch_encode();
    symbol_t parity [30];
    symbol_t feedback;
    for (int j = 0; j < 30; j++)
      parity[j] = '0;
    for (int i = 0; i < 514; i++) begin
      feedback = scratch[i] ^ parity[29];
      for (int j = 29; j > 0; j--)
        parity[j] = parity[j - 1] ^ gf_mul(feedback, generator[j]);
      parity[0] = gf_mul(feedback, generator[0]);
    end
    for (int j = 0; j < 30; j++)
      scratch[514 + j] = parity[29 - j];
  endfunction

  // Count the syndromes S(0) to S(29) that are not zero
  function automatic int scratch_syndrome_faults();
    int faults;
    symbol_t sum;
    symbol_t point;
    faults = 0;
    for (int j = 0; j < 30; j++) begin
      point = symbol_t'(gf_exp[j]);
      sum = '0;
      for (int i = 0; i < 544; i++)
        sum = gf_mul(sum, point) ^ scratch[i];
      if (sum != 0)
        faults++;
    end
    return faults;
  endfunction

  function automatic void scratch_send(int p);
    for (int i = 0; i < 544; i++)
      cw_sym[p][i] = scratch[i];
    cw_active[p] = 1'b1;
    cw_pos[p] = 0;
    cw_cut_at[p] = fault_cut[p];
    fault_cut[p] = 0;
  endfunction

  function automatic void add_symbol_errors(int count, int zone);
    bit used [544];
    int position;
    int placed;
    int fixed [6];
    fixed[0] = 0;
    fixed[1] = 1;
    fixed[2] = 513;
    fixed[3] = 514;
    fixed[4] = 515;
    fixed[5] = 543;
    for (int i = 0; i < 544; i++)
      used[i] = 1'b0;
    placed = 0;
    while (placed < count) begin
      if (zone == 2 && placed < 6)
        position = fixed[placed];
      else if (zone == 1 || (zone == 3 && placed >= (2 * count) / 3))
        position = 514 + $urandom_range(29, 0);
      else if (zone == 3)
        position = $urandom_range(513, 0);
      else
        position = $urandom_range(543, 0);
      if (!used[position]) begin
        used[position] = 1'b1;
        scratch[position] = scratch[position] ^ symbol_t'($urandom_range(1023, 1));
        placed++;
      end
    end
  endfunction

  // Null codeword with ack_kind 3, a request or a reply
  function automatic void restart_codeword(int p, bit reply);
    scratch_clear();
    scratch_put(0, 20, flit_t'(link_word(8'd0, 2'd3, 8'd0, 1'b1, reply)));
    for (int f = 0; f < 10; f++)
      scratch_put(20 + 512 * f, 512, NULL_FLIT);
    scratch_encode();
    scratch_send(p);
    cw_first_number[p] = -1;
    cw_data_count[p] = 0;
    cw_kind[p] = reply ? END_REPLY : END_REQUEST;
    codewords_sent++;
    add_counts(0, 0, 0, 0);
  endfunction

  // Build the port's next codeword; returns 0 when it has nothing to send
  function automatic bit peer_compose(int p);
    flit_t data [10];
    int numbers [10];
    int count;
    int start;
    int first;
    bit verdict;
    int errors;
    int zone;
    int crc_flit;
    int shift;
    int crc_expect;
    flit_t flit;
    logic [19:0] link;

    count = 0;
    cw_kind[p] = END_PLAIN;
    if (link_state[p] == LINK_DOWN)
      return 1'b0;

    // A request that the next start cuts short, so it must never act
    if (fault_cut_request[p]) begin
      fault_cut_request[p] = 1'b0;
      restart_codeword(p, 1'b0);
      return 1'b1;
    end

    // Replies go before any data flit and repeat in the answered state
    if (peer_owe_reply[p] || peer_inject_reply[p] ||
        (link_state[p] == LINK_RUNNING && peer_answered[p] && $realtime >= peer_reply_due[p])) begin
      peer_owe_reply[p] = 1'b0;
      peer_inject_reply[p] = 1'b0;
      peer_reply_due[p] = $realtime + real'(group_wait) * core_period;
      restart_codeword(p, 1'b1);
      return 1'b1;
    end

    // Requests every GROUP_WAIT while the peer restarts
    if (link_state[p] == LINK_RESTARTING) begin
      if ($realtime < peer_request_due[p])
        return 1'b0;
      peer_request_due[p] = $realtime + real'(group_wait) * core_period;
      restart_codeword(p, 1'b0);
      return 1'b1;
    end

    // Replay from the oldest flit when no ack came in time
    if (!peer_answered[p] && ptx_buf[p].size() > 0 && ptx_resend[p] > 0 &&
        $realtime - ptx_progress[p] > peer_timeout_ps) begin
      ptx_resend[p] = 0;
      ptx_progress[p] = $realtime;
      peer_timeouts++;
    end

    // Overlap: repeat flits that the DUT already took
    if (!peer_answered[p] && fault_rewind[p] > 0 && ptx_resend[p] == ptx_buf[p].size()) begin
      start = ptx_base[p] + ptx_buf[p].size() - fault_rewind[p];
      for (int k = 0; k < fault_rewind[p]; k++) begin
        data[count] = peer_history[p][(start + k) & 255];
        numbers[count] = start + k;
        count++;
      end
      fault_rewind[p] = 0;
    end

    // Replayed flits, then new ones, none in the answered state
    while (!peer_answered[p] && count < 10 && ptx_resend[p] < ptx_buf[p].size()) begin
      data[count] = ptx_buf[p][ptx_resend[p]];
      numbers[count] = ptx_base[p] + ptx_resend[p];
      ptx_resend[p]++;
      count++;
    end
    while (!peer_answered[p] && count < 10 && gen_credit[p] != 0) begin
      if (ptx_buf[p].size() >= PEER_WINDOW) begin
        peer_stalls++;
        break;
      end
      flit = random_flit();
      if (ptx_buf[p].size() == 0)
        ptx_progress[p] = $realtime;
      ptx_buf[p].push_back(flit);
      drx_expect[p].push_back(flit);
      numbers[count] = ptx_base[p] + ptx_buf[p].size() - 1;
      peer_history[p][numbers[count] & 255] = flit;
      data[count] = flit;
      ptx_resend[p] = ptx_buf[p].size();
      if (gen_credit[p] > 0)
        gen_credit[p]--;
      count++;
    end

    verdict = owe_valid[p] && !mute_verdicts[p];
    if (count == 0 && !verdict)
      return 1'b0;

    // Pick this codeword's faults
    errors = 0;
    zone = 0;
    crc_flit = fault_crc_flit[p];
    shift = fault_seq_shift[p];
    crc_expect = fault_crc_expect[p];
    if (fault_errors[p] >= 0) begin
      errors = fault_errors[p];
      zone = fault_zone[p];
    end else if ($realtime < lossy_until[p]) begin
      errors = 20 + $urandom_range(10, 0);
    end else begin
      if (background_errors > 0)
        errors = $urandom_range(background_errors, 0);
      if (background_uncorrectable > 0 && $urandom_range(999, 0) < background_uncorrectable)
        errors = 16 + $urandom_range(14, 0);
    end
    fault_errors[p] = -1;
    fault_crc_flit[p] = -1;
    fault_seq_shift[p] = 0;
    fault_crc_expect[p] = 0;
    if (count == 0) begin
      crc_flit = -1;
      shift = 0;
    end

    // Link word
    first = (count > 0) ? numbers[0] : ptx_base[p] + ptx_buf[p].size();
    link = link_word(8'((first + shift) & 255), verdict ? owe_kind[p] : 2'd0,
                     verdict ? owe_seq[p] : 8'd0, count == 0, 1'b0);
    if (verdict) begin
      owe_valid[p] = 1'b0;
      if (owe_kind[p] == 2'd2) begin
        peer_naks_sent++;
        if (replay_running[p])
          naks_during_replay++;
      end
      if (count == 0)
        peer_null_verdicts++;
      if (errors <= 15)
        acked_count[p] = owe_count[p];

      // A nak or a lost ack lets the port replay, which may close its group early
      if (owe_kind[p] == 2'd2 || errors > 15)
        disturbed_cycle[p] = core_cycle;
    end
    scratch_clear();
    scratch_put(0, 20, flit_t'(link));

    // Flits in link form, then null fill
    for (int k = 0; k < 10; k++) begin
      if (k < count) begin
        flit = on_link(data[k], 8'(numbers[k] & 255));
        if (k == crc_flit)
          flit[200] = ~flit[200];
      end else begin
        flit = NULL_FLIT;
      end
      scratch_put(20 + 512 * k, 512, flit);
    end
    scratch_encode();
    if (errors > 0)
      add_symbol_errors(errors, zone);

    if (count > 0 || errors > 15)
      verdicts_expected[p]++;
    else
      null_codewords[p]++;
    add_counts((errors <= 15) ? errors : 0, (errors > 15) ? 1 : 0, crc_expect,
               (errors > 15) ? 10 : ((shift != 0) ? count : ((crc_flit >= 0) ? 1 : 0)));

    scratch_send(p);
    cw_first_number[p] = (count > 0) ? numbers[0] : -1;
    cw_data_count[p] = count;
    cw_kind[p] = (count > 0 || errors <= 15) ? END_PLAIN : END_FAILED;
    codewords_sent++;
    return 1'b1;
  endfunction

  function automatic bit try_start(int p);
    if (pcs_cycle < start_cycle[p])
      return 1'b0;
    if (!peer_compose(p))
      return 1'b0;
    if (gate_cycles > 0)
      start_cycle[p] = start_cycle[p] + gate_cycles;
    return 1'b1;
  endfunction

  function automatic int pick_port(int s);
    int p;
    if (tdm) begin
      p = 4 * s + int'(pcs_cycle % 4);
      if (cw_active[p] || try_start(p))
        return p;
      return -1;
    end
    for (int i = 1; i <= 4; i++) begin
      p = 4 * s + ((slot_last[s] + i) % 4);
      if (pcs_cycle < resume_cycle[p])
        continue;
      if (cw_active[p] || try_start(p)) begin
        slot_last[s] = p % 4;
        return p;
      end
    end
    return -1;
  endfunction

  // Stop a codeword early, so the port's next start drops it
  function automatic void cut_codeword(int p);
    cw_active[p] = 1'b0;
    cw_cut_at[p] = 0;
    if (cw_data_count[p] == 0)
      verdicts_expected[p]++;
    count_sure[C_DROPPED]++;
    count_maybe[C_DROPPED]++;
    count_maybe[C_CRC_FAIL] += 10;
  endfunction

  // PCS bus: one beat per slot, driven a quarter period after the edge
  always @(posedge clk_pcs) begin : pcs_driver
    logic         next_valid;
    logic [199:0] next_data;
    logic [27:0]  next_tag;
    logic [49:0]  beat;
    logic [6:0]   tag;
    int           p;
    int           first;
    int           count;
    int           kind;
    realtime      now;

    pcs_cycle++;
    now = $realtime;

    // Stamp codewords whose last symbol is sampled at this edge
    while (end_ports.size() > 0) begin
      p = end_ports.pop_front();
      first = end_first.pop_front();
      count = end_count.pop_front();
      kind = end_kind.pop_front();
      case (kind)
        END_REQUEST: begin
          peer_requests_ended[p]++;
          peer_spoke_since_request[p] = 1'b0;
          dut_may_reply[p] = 1'b1;
          if (dut_resumed[p])
            requests_after_resume[p]++;
        end
        END_REPLY: begin
          peer_replies_ended[p]++;
          spare_low[p].push_back(dut_e[p]);
          if (!dut_restarting[p] && !reply_verdict_due[p]) begin
            reply_verdict_due[p] = 1'b1;
            reply_due_cycle[p] = core_cycle;
            reply_due_stalls[p] = txo_stalls;
          end
          if (now >= dut_release_time + real'(retry_timeout - REPLY_MARGIN) * core_period)
            peer_reply_in_time[p] = 1'b1;
        end
        END_PLAIN:
          peer_spoke_since_request[p] = 1'b1;
        default: ;
      endcase
      if (latency_on && count > 0) begin
        lat_number[p].push_back(first);
        lat_time[p].push_back(now);
        lat_parity[p].push_back(int'(core_cycle % 2));
      end
    end

    next_valid = 1'b0;
    next_data = '0;
    next_tag = '0;
    for (int s = 0; s < 4; s++) begin
      beat = {18'($urandom()), 32'($urandom())};
      tag = 7'($urandom()) & 7'b1111110;
      p = -1;
      if ((pcs_cycle % 4096) != 4095)
        p = pick_port(s);
      if (p >= 0) begin
        tag = {3'd0, 1'b0, 2'(p % 4), 1'b1};
        for (int k = 0; k < 5; k++) begin
          if (!cw_active[p] && k > 0)
            void'(try_start(p));
          if (cw_active[p]) begin
            if (cw_pos[p] == 0) begin
              tag[3] = 1'b1;
              tag[6:4] = 3'(k);
              if (cw_end_cycle[p] == pcs_cycle || (k == 0 && cw_end_cycle[p] == pcs_cycle - 1))
                back_to_back[p]++;
            end
            beat[10 * k +: 10] = cw_sym[p][cw_pos[p]];
            cw_pos[p]++;
            if (cw_pos[p] == cw_cut_at[p])
              cut_codeword(p);
            if (cw_pos[p] == 544) begin
              cw_active[p] = 1'b0;
              cw_end_cycle[p] = pcs_cycle;
              end_ports.push_back(p);
              end_kind.push_back(cw_kind[p]);
              end_first.push_back(cw_first_number[p]);
              end_count.push_back(cw_data_count[p]);
            end
          end
        end

        // Hold the codeword open here for a while
        if (cw_active[p] && cw_pos[p] == pause_at[p]) begin
          pause_at[p] = -1;
          resume_cycle[p] = pcs_cycle + longint'(pause_length[p]);
        end
        next_valid = 1'b1;
      end
      next_data[50 * s +: 50] = beat;
      next_tag[7 * s +: 7] = tag;
    end

    #(pcs_period / 4.0);
    pcs_valid = next_valid;
    pcs_data = next_data;
    pcs_tag = next_tag;
  end

  //--------------------------------------------------------------------------
  // Peer receiver
  //--------------------------------------------------------------------------

  function automatic void owe(int p, logic [1:0] kind, int number, int count);
    owe_valid[p] = 1'b1;
    owe_kind[p] = kind;
    owe_seq[p] = 8'(number & 255);
    owe_count[p] = count;
  endfunction

  // Forget the peer's own numbers of a port
  function automatic void peer_forget(int p);
    ptx_buf[p].delete();
    ptx_base[p] = 0;
    ptx_resend[p] = 0;
    ptx_nak_number[p] = -1;
    drx_expect[p].delete();
    drx_next[p] = 0;
    drx_blocked[p] = 1'b0;
    prx_expect[p] = 0;
    owe_valid[p] = 1'b0;
    lat_number[p].delete();
    lat_time[p].delete();
    lat_parity[p].delete();
    rx_loss_excuse[p] = 1'b0;
  endfunction

  // Forget what the DUT's port had numbered, once it has reset its numbers
  function automatic void dut_forget(int p);
    accepted_count[p] = dtx_expect[p].size();
    acked_count[p] = 0;
    cont_number[p] = 0;
    cont_valid[p] = 1'b1;
    replay_running[p] = 1'b0;
    for (int n = 0; n < 256; n++)
      dtx_history_valid[p][n] = 1'b0;
    verdict_seen[p] = 1'b0;
    rxa_queue[p].delete();
    spare_low[p].delete();
    spare_low[p].push_back(0);
    dut_e[p] = 0;
  endfunction

  function automatic void reset_numbers(int p);
    peer_forget(p);
    dut_forget(p);
  endfunction

  // Reset the peer's end of a port
  function automatic void peer_restart(int p, int quiet_cycles);
    peer_forget(p);
    link_state[p] = LINK_RESTARTING;
    peer_answered[p] = 1'b0;
    peer_owe_reply[p] = 1'b0;
    peer_request_due[p] = $realtime;
    peer_quiet_until[p] = $realtime + real'(quiet_cycles) * core_period;
    note($sformatf("port %0d: peer reset, quiet for %0d cycles", p, quiet_cycles));
  endfunction

  // The DUT's expected number as its verdicts show it
  function automatic int dut_expected(int p);
    return verdict_seen[p] ? verdict_e[p] : (drx_next[p] & 255);
  endfunction

  // The peer receives a restart request
  function automatic void take_restart_request(int p);
    restart_requests++;
    if (!dut_restarting[p])
      fail($sformatf("port %0d: restart request from a port that has resumed (a port requests only after its own reset)", p));
    if ($realtime < peer_deaf_until[p])
      return;
    if (link_state[p] == LINK_RESTARTING) begin
      if ($realtime < peer_quiet_until[p])
        return;
      peer_owe_reply[p] = 1'b1;
      peer_answered[p] = 1'b1;
      return;
    end
    if (link_state[p] != LINK_RUNNING)
      return;
    if (!peer_answered[p]) begin
      note($sformatf("port %0d: restart request, answering", p));
      reset_numbers(p);
      peer_answered[p] = 1'b1;
    end
    peer_owe_reply[p] = 1'b1;
  endfunction

  // The peer takes a restart reply
  function automatic void peer_take_reply(int p);
    if (link_state[p] == LINK_RESTARTING) begin
      if ($realtime < peer_quiet_until[p])
        return;
      link_state[p] = LINK_RUNNING;
      drx_blocked[p] = 1'b0;
      owe(p, 2'd1, 255, 0);
      note($sformatf("port %0d: peer resumes on a reply", p));
      return;
    end
    if (link_state[p] == LINK_RUNNING && !owe_valid[p])
      owe(p, 2'd1, prx_expect[p] - 1, prx_expect[p]);
  endfunction

  // A carried verdict is one given on rxa, or the ack E - 1 owed on a resume or a reply
  function automatic void match_link_verdict(int p, logic [1:0] kind, logic [7:0] number);
    for (int i = 0; i < rxa_queue[p].size(); i++)
      if (rxa_queue[p][i] == {kind, number}) begin
        for (int k = 0; k <= i; k++)
          void'(rxa_queue[p].pop_front());
        return;
      end
    if (kind == 2'd1 && spare_low[p].size() > 0) begin
      int low;
      int named;
      low = spare_low[p][0];
      named = low + seq_diff(int'(number) + 1, low & 255);
      if (named <= dut_e[p]) begin
        void'(spare_low[p].pop_front());
        return;
      end
    end
    fail($sformatf("port %0d: link word carries verdict %0d/%0d that rxa never gave", p, kind, number));
  endfunction

  // Apply the DUT's ack or nak to the peer's replay buffer
  function automatic void apply_dut_verdict(int p, logic [1:0] kind, logic [7:0] number);
    int size;
    int offset;
    int freed;
    size = ptx_buf[p].size();
    offset = seq_diff(number, ptx_base[p] & 255);
    if (kind == 2'd1) begin
      if (offset < size) begin
        freed = offset + 1;
      end else if (offset == 255) begin
        freed = 0;
      end else begin
        fail($sformatf("port %0d: ack %0d outside the peer's window (base %0d, %0d sent)",
                       p, number, ptx_base[p] & 255, size));
        return;
      end
    end else begin
      if (offset <= size) begin
        freed = offset;
      end else begin
        fail($sformatf("port %0d: nak %0d outside the peer's window (base %0d, %0d sent)",
                       p, number, ptx_base[p] & 255, size));
        return;
      end
    end
    for (int i = 0; i < freed; i++)
      void'(ptx_buf[p].pop_front());
    ptx_base[p] += freed;
    ptx_resend[p] = (ptx_resend[p] > freed) ? ptx_resend[p] - freed : 0;
    if (freed > 0)
      ptx_progress[p] = $realtime;
    if (kind == 2'd2) begin
      if (!(ptx_nak_number[p] == ptx_base[p] && $realtime - ptx_nak_time[p] < nak_holdoff_ps)) begin
        ptx_resend[p] = 0;
        ptx_nak_number[p] = ptx_base[p];
        ptx_nak_time[p] = $realtime;
        ptx_progress[p] = $realtime;
      end
    end
  endfunction

  function automatic void accept_data(int p, int first, int count);
    int distance;
    int number;
    flit_t flit;
    distance = seq_diff(first, prx_expect[p] & 255);
    if (distance >= 1 && distance <= 127) begin
      if (!rx_loss_excuse[p])
        fail($sformatf("port %0d: group starts at %0d, expected %0d (gap)", p, first, prx_expect[p] & 255));
      owe(p, 2'd2, prx_expect[p], prx_expect[p]);
      return;
    end
    for (int k = 0; k < count; k++) begin
      number = (first + k) & 255;
      flit = grp_flits[p][k];

      // Stop where the peer has already nakked
      if (peer_cut[p] >= 0 && prx_expect[p] == peer_cut[p]) begin
        peer_cut[p] = -1;
        return;
      end
      if (seq_diff(number, prx_expect[p] & 255) >= 128) begin
        if (dtx_history_valid[p][number] && flit !== on_link(dtx_history[p][number], 8'(number)))
          fail($sformatf("port %0d: replayed flit %0d differs from its first copy", p, number));
      end else if (dtx_expect[p].size() == 0) begin
        fail($sformatf("port %0d: flit %0d that the core never sent", p, number));
        break;
      end else begin
        if (flit !== on_link(dtx_expect[p][0], 8'(number)))
          fail($sformatf("port %0d: flit %0d differs from the core's flit (data or number)", p, number));
        dtx_history[p][number] = dtx_expect[p][0];
        dtx_history_valid[p][number] = 1'b1;
        void'(dtx_expect[p].pop_front());
        prx_expect[p]++;
      end
    end
    rx_loss_excuse[p] = 1'b0;
    owe(p, 2'd1, prx_expect[p] - 1, prx_expect[p]);
  endfunction

  // The DUT's port replies to a request of the peer
  function automatic void take_restart_reply(int p);
    dut_replies[p]++;
    if (!dut_may_reply[p])
      fail($sformatf("port %0d: restart reply without a request from the peer", p));
    if ($realtime - dut_release_time < real'(retry_timeout) * core_period)
      fail($sformatf("port %0d: restart reply %0d cycles after the core reset, inside the RETRY_TIMEOUT of %0d",
                     p, longint'(($realtime - dut_release_time) / core_period), retry_timeout));
    if (dut_restarting[p]) begin
      dut_replies_restarting[p]++;
    end else if (!dut_answered[p]) begin
      note($sformatf("port %0d: port answers the peer's request and resets its numbers", p));
      dut_forget(p);
      dtx_expect[p].delete();
      accepted_count[p] = 0;
    end
    dut_answered[p] = 1'b1;
    dut_reply_cycle[p] = core_cycle;
    dut_reply_stalls[p] = txo_stalls;
    dut_reply_late[p] = 1'b0;
    if (peer_hold_replies[p])
      return;
    peer_take_reply(p);
  endfunction

  // The first codeword after a reset that is not a restart
  function automatic void check_resume(int p, logic [1:0] kind, logic [7:0] number);
    longint cycles;
    dut_restarting[p] = 1'b0;
    dut_resumed[p] = 1'b1;
    dut_resume_time[p] = $realtime;
    cycles = longint'(($realtime - dut_release_time) / core_period);
    if (cycles < longint'(retry_timeout))
      fail($sformatf("port %0d: resumed %0d cycles after the core reset, inside the RETRY_TIMEOUT of %0d",
                     p, cycles, retry_timeout));
    if (!peer_reply_in_time[p])
      fail($sformatf("port %0d: resumed without a reply sent after its quiet time", p));
    if (kind != 2'd1 || number != 8'd255)
      fail($sformatf("port %0d: first link word after the restart carries %0d/%0d, the resume owes ack 255",
                     p, kind, number));
    note($sformatf("port %0d: resumed %0d cycles after the core reset", p, cycles));
  endfunction

  // A complete group of ten flits from txo_*
  function automatic void take_group(int p);
    logic [19:0] link;
    int first;
    logic [1:0] kind;
    logic [7:0] number;
    bit is_null;
    bit reply;
    int count;
    bit null_seen;
    bit short_before;
    int wait_limit;

    link = grp_link[p];
    first = int'(link[7:0]);
    kind = link[9:8];
    number = link[17:10];
    is_null = link[18];
    reply = link[19];

    // Check the group structure
    count = 0;
    null_seen = 1'b0;
    for (int k = 0; k < 10; k++) begin
      if (grp_flits[p][k] === NULL_FLIT) begin
        null_seen = 1'b1;
      end else begin
        if (null_seen)
          fail($sformatf("port %0d: data flit after a null flit in a group", p));
        count++;
      end
    end
    groups_done[p]++;
    done_data[p] = count;
    done_first[p] = first;
    done_link[p] = link;
    done_start[p] = grp_start[p];
    done_end[p] = core_cycle;
    if ($isunknown(link))
      fail($sformatf("port %0d: link word has unknown bits", p));
    if (reply && kind != 2'd3)
      fail($sformatf("port %0d: reply bit set with ack_kind %0d", p, kind));
    if (is_null && count != 0)
      fail($sformatf("port %0d: null codeword carries %0d data flits", p, count));
    if (!is_null && count == 0)
      fail($sformatf("port %0d: codeword without null bit has no data flit", p));
    if (is_null && kind == 2'd0)
      fail($sformatf("port %0d: null codeword carries no verdict", p));
    if (kind == 2'd1 || kind == 2'd2) begin
      reply_verdict_due[p] = 1'b0;
      match_link_verdict(p, kind, number);
      link_verdicts[p]++;
      link_verdict_kind[p] = int'(kind);
      link_verdict_seq[p] = int'(number);
    end

    // Only a replay or a restart may follow a group that closed before GROUP_WAIT
    short_before = last_group_short[p];
    last_group_short[p] = 1'b0;
    if (closed_early[p] && kind != 2'd3 && !dut_restarting[p] &&
        core_cycle - disturbed_cycle[p] > longint'(retry_timeout) + longint'(group_wait) + 2000 &&
        !(count > 0 && cont_valid[p] && seq_diff(first, cont_number[p]) >= 128))
      fail($sformatf("port %0d: a group closed %0d cycles after its first flit, before GROUP_WAIT, and no replay followed",
                     p, short_cycles[p]));

    // Restart handshake
    if (kind == 2'd3) begin
      if (!is_null)
        fail($sformatf("port %0d: restart %s in a data codeword", p, reply ? "reply" : "request"));
      if (reply)
        take_restart_reply(p);
      else
        take_restart_request(p);
      return;
    end
    if (is_null && (kind == 2'd1 || kind == 2'd2)) begin
      dut_null_verdicts[p]++;
      null_verdict_offer[p] = grp_offer[p];
    end

    // The first other codeword after a reset shows that the port resumed
    if (dut_restarting[p])
      check_resume(p, kind, number);

    // A port that answered sends data only after the peer spoke again
    if (count > 0) begin
      if (dut_answered[p] && !peer_spoke_since_request[p])
        fail($sformatf("port %0d: data flit %0d in the answered state, before any codeword of the peer since its request",
                       p, first));
      dut_answered[p] = 1'b0;
      dut_may_reply[p] = 1'b0;
    end

    // Replays seen on the wire
    if (count > 0) begin
      txo_data_flits += count;
      // A jump back starts a replay; a nak inside a running replay only restarts it
      if (cont_valid[p] && seq_diff(first, cont_number[p]) >= 128) begin
        if (!replay_running[p]) begin
          replays_visible++;
          port_replays[p]++;
          if (short_before)
            replays_after_open_group++;
          replay_target[p] = cont_number[p];
        end
        note($sformatf("port %0d: replay from %0d, the last group ended before %0d", p, first, cont_number[p]));
        replay_running[p] = 1'b1;
        if (rx_lose_in_replay[p]) begin
          rx_lose_in_replay[p] = 1'b0;
          rx_lose[p] = 1;
        end
      end
      cont_number[p] = (first + count) & 255;
      cont_valid[p] = 1'b1;
      if (replay_running[p] && seq_diff(cont_number[p], replay_target[p]) < 128)
        replay_running[p] = 1'b0;
      if (rx_lose[p] > 0) begin
        rx_lose[p]--;
        rx_loss_excuse[p] = 1'b1;
        disturbed_cycle[p] = core_cycle;
        return;
      end
    end

    last_group_short[p] = (count > 0 && count < 10 && core_cycle - grp_start[p] < longint'(group_wait) - 20);
    wait_limit = (grp_wait[p] < group_wait) ? grp_wait[p] : group_wait;
    if (grp_offer[p] - group_wait_changed < 2000 && group_wait_before < wait_limit)
      wait_limit = group_wait_before;
    short_cycles[p] = core_cycle - grp_offer[p];
    closed_early[p] = (count > 0 && count < 10 && short_cycles[p] < longint'(wait_limit) - 40);

    // A restarting peer takes nothing; any other codeword ends its answered state
    if (link_state[p] != LINK_RUNNING)
      return;
    if (peer_answered[p]) begin
      peer_answered[p] = 1'b0;
      note($sformatf("port %0d: peer leaves the answered state", p));
    end
    if (count > 0)
      accept_data(p, first, count);
    if (kind == 2'd1 || kind == 2'd2)
      apply_dut_verdict(p, kind, number);
  endfunction

  //--------------------------------------------------------------------------
  // Core side: monitors at the edge, drive a quarter period later
  //--------------------------------------------------------------------------

  bit          rxf_held = 1'b0;
  logic [523:0] rxf_held_value;
  bit          txo_held = 1'b0;
  logic [536:0] txo_held_value;

  function automatic void watch_rxa();
    int p;
    int e_new;
    int peer_next;
    if (rxa_valid !== 1'b1)
      return;
    if ($isunknown({rxa_port, rxa_kind, rxa_seq})) begin
      fail("rxa fields unknown while rxa_valid is high");
      return;
    end
    p = int'(rxa_port);
    if (!port_enable[p])
      fail($sformatf("verdict for disabled port %0d", p));
    if (rxa_kind != 2'd1 && rxa_kind != 2'd2) begin
      fail($sformatf("port %0d: verdict kind %0d", p, rxa_kind));
      return;
    end
    if (rxa_kind == 2'd2) begin
      rxa_naks++;
      port_naks[p]++;
    end
    verdict_count[p]++;
    rxa_last_kind[p] = int'(rxa_kind);
    rxa_last_seq[p] = int'(rxa_seq);
    rxa_queue[p].push_back({rxa_kind, rxa_seq});
    if (dut_restarting[p])
      fail($sformatf("port %0d: verdict %0d/%0d while the port restarts (a restarting port gives none)",
                     p, rxa_kind, rxa_seq));
    e_new = (rxa_kind == 2'd1) ? (int'(rxa_seq) + 1) & 255 : int'(rxa_seq);
    if (!dut_restarting[p] && seq_diff(e_new, dut_e[p] & 255) < 128)
      dut_e[p] += seq_diff(e_new, dut_e[p] & 255);
    if (drx_blocked[p] || link_state[p] != LINK_RUNNING)
      return;

    // Verdicts never move back and never pass what the peer sent
    if (verdict_seen[p] && seq_diff(e_new, verdict_e[p]) >= 128)
      fail($sformatf("port %0d: verdict %0d/%0d goes back from %0d", p, rxa_kind, rxa_seq, verdict_e[p]));
    peer_next = (ptx_base[p] + ptx_buf[p].size()) & 255;
    if (seq_diff(peer_next, e_new) >= 128)
      fail($sformatf("port %0d: verdict %0d/%0d beyond the flits sent (next %0d)", p, rxa_kind, rxa_seq, peer_next));
    verdict_e[p] = e_new;
    verdict_seen[p] = 1'b1;
  endfunction

  function automatic void watch_txo();
    int p;
    logic [536:0] value;
    value = {txo_data, txo_port, txo_first, txo_link};
    if (txo_held && (txo_valid !== 1'b1 || value !== txo_held_value))
      fail("txo_* changed while txo_ready was low");
    if (!txo_held)
      txo_offer_cycle = core_cycle;
    txo_held = (txo_valid === 1'b1) && !txo_ready;
    txo_held_value = value;
    if (txo_valid === 1'b1 && !txo_ready)
      txo_stalls++;
    if (txo_valid !== 1'b1 || !txo_ready)
      return;
    if ($isunknown({txo_port, txo_first})) begin
      fail("txo fields unknown while txo_valid is high");
      return;
    end
    p = int'(txo_port);
    if (!port_enable[p])
      fail($sformatf("txo flit for disabled port %0d", p));
    if (txo_first) begin
      if (grp_open[p])
        fail($sformatf("port %0d: new group after %0d flits of the last", p, grp_count[p]));
      grp_open[p] = 1'b1;
      grp_count[p] = 0;
      grp_link[p] = txo_link;
      grp_start[p] = core_cycle;
      grp_offer[p] = txo_offer_cycle;
      grp_wait[p] = group_wait;
      grp_stall_base[p] = txo_stalls;
      grp_late_reported[p] = 1'b0;
    end else if (!grp_open[p]) begin
      fail($sformatf("port %0d: flit without txo_first outside a group", p));
      return;
    end
    grp_flits[p][grp_count[p]] = txo_data;
    grp_count[p]++;
    if (grp_count[p] == 10) begin
      grp_open[p] = 1'b0;
      take_group(p);
    end
  endfunction

  function automatic void watch_rxf();
    int p;
    logic [523:0] value;
    value = {rxf_data, rxf_port, rxf_seq};
    if (rxf_held && (rxf_valid !== 1'b1 || value !== rxf_held_value))
      fail("rxf_* changed before the flit was taken");
    rxf_held = (rxf_valid === 1'b1) && !rxf_ready;
    rxf_held_value = value;
    if (rxf_valid !== 1'b1 || !rxf_ready)
      return;
    if ($isunknown({rxf_port, rxf_seq})) begin
      fail("rxf fields unknown while rxf_valid is high");
      return;
    end
    p = int'(rxf_port);
    delivered_total++;
    if (!port_enable[p]) begin
      fail($sformatf("flit delivered for disabled port %0d", p));
      return;
    end
    if (drx_blocked[p] || dut_restarting[p]) begin
      fail($sformatf("port %0d: flit %0d delivered while the port restarts", p, rxf_seq));
      return;
    end
    if (drx_expect[p].size() == 0) begin
      fail($sformatf("port %0d: flit %0d delivered but none is owed", p, rxf_seq));
      return;
    end
    if (rxf_seq != 8'(drx_next[p] & 255))
      fail($sformatf("port %0d: flit number %0d, expected %0d", p, rxf_seq, drx_next[p] & 255));
    else if (rxf_data !== drx_expect[p][0])
      fail($sformatf("port %0d: flit %0d data differs from the peer's", p, rxf_seq));
    void'(drx_expect[p].pop_front());

    // Latency from the last symbol to the first flit
    if (latency_on && lat_number[p].size() > 0 && lat_number[p][0] == drx_next[p]) begin
      real fec_period;
      real span;
      int cycles;
      fec_period = mode_b ? 2.0 * core_period : core_period;
      span = ($realtime - core_period - lat_time[p][0]) / fec_period;
      cycles = int'(span);
      if (real'(cycles) < span - 1.0e-6)
        cycles++;
      if (cycles > lat_worst)
        lat_worst = cycles;
      lat_samples++;
      lat_last[p] = cycles;
      lat_last_parity[p] = lat_parity[p].pop_front();
      lat_seen[p]++;
      void'(lat_number[p].pop_front());
      void'(lat_time[p].pop_front());
    end
    if (measure_on && p == mark_port && (drx_next[p] % 10) == 0) begin
      mark_time.push_back($realtime);
      mark_count.push_back(delivered_total - 1);
    end
    drx_next[p]++;
  endfunction

  function automatic void watch_txi();
    int p;
    int limit;
    txi_taken = 1'b0;
    if (!(txi_valid && txi_ready === 1'b1))
      return;
    p = int'(txi_port);
    txi_taken = 1'b1;
    txi_accepted_total++;
    txi_last_accept[p] = core_cycle;
    if (txi_budget > 0)
      txi_budget--;

    // A flit for a restarting port can only wait in the input register
    if (dut_restarting[p] && $realtime - dut_release_time < real'(retry_timeout) * core_period) begin
      restart_waiting++;
      if (restart_waiting > 1)
        fail($sformatf("port %0d: flit accepted on txi while a flit for a restarting port waits", p));
    end
    dtx_expect[p].push_back(txi_data);
    accepted_count[p]++;
    limit = share_size(port_enable) + 1;
    if (accepted_count[p] - acked_count[p] > limit)
      fail($sformatf("port %0d: %0d flits accepted beyond the peer's acks, window allows %0d",
                     p, accepted_count[p] - acked_count[p], limit));
  endfunction

  // Cycles from the end of a reply at the peer to the group that shows the owed verdict.
  // The reply is decoded and applied at the end of its codeword, within 96 clk_fec cycles
  // to the first flit and 104 more for the rest. A group already open then closes without
  // the verdict, and the next group carries it in its link word but is complete on txo_*
  // only when it closes too. Each group takes GROUP_WAIT plus the 200 cycles allowed
  // above, and a port with no flit to number waits up to 24 quiet cycles for its null
  // codeword. Stalls on txo_* come on top.
  function automatic int reply_verdict_limit();
    return (mode_b ? 2 : 1) * (96 + 104) + 2 * (group_wait + 200) + 24;
  endfunction

  function automatic void watch_groups();
    for (int p = 0; p < nports; p++)
      if (grp_open[p] && !grp_late_reported[p] &&
          core_cycle - grp_start[p] > longint'(group_wait) + 200 + (txo_stalls - grp_stall_base[p])) begin
        grp_late_reported[p] = 1'b1;
        fail($sformatf("port %0d: group open for %0d cycles, GROUP_WAIT is %0d", p,
                       core_cycle - grp_start[p], group_wait));
      end

    // A running port that takes a reply owes a verdict, ack E - 1 or the one it owed
    for (int p = 0; p < nports; p++)
      if (reply_verdict_due[p] &&
          core_cycle - reply_due_cycle[p] > longint'(reply_verdict_limit()) + (txo_stalls - reply_due_stalls[p])) begin
        reply_verdict_due[p] = 1'b0;
        fail($sformatf("port %0d: no verdict in the link words for %0d cycles after a reply reached the running port",
                       p, core_cycle - reply_due_cycle[p]));
      end

    // The answered state repeats its reply every GROUP_WAIT
    for (int p = 0; p < nports; p++)
      if (dut_answered[p] && !dut_restarting[p] && !peer_spoke_since_request[p] && !dut_reply_late[p] &&
          core_cycle - dut_reply_cycle[p] > longint'(group_wait) + 300 + (txo_stalls - dut_reply_stalls[p])) begin
        dut_reply_late[p] = 1'b1;
        fail($sformatf("port %0d: no repeated reply for %0d cycles in the answered state, GROUP_WAIT is %0d", p,
                       core_cycle - dut_reply_cycle[p], group_wait));
      end
  endfunction

  function automatic int next_txi_port();
    int p;
    for (int i = 1; i <= PORTS; i++) begin
      p = (txi_last_port + i) % PORTS;
      if (txi_ports[p] && port_enable[p] && txi_budget != 0 &&
          ((link_state[p] == LINK_RUNNING && !peer_answered[p] && !dut_restarting[p]) || txi_early[p])) begin
        txi_last_port = p;
        return p;
      end
    end
    return -1;
  endfunction

  always @(posedge clk_core) begin : core_side
    int p;
    core_cycle++;
    if (core_checks_on && rst_core_n === 1'b1) begin
      watch_rxa();
      watch_txo();
      watch_rxf();
      watch_txi();
      watch_groups();
    end else begin
      txi_taken = 1'b0;
      rxf_held = 1'b0;
      txo_held = 1'b0;
      // Registers take the reset at the first edge inside it
      if (core_checks_on && $realtime - reset_event_time > core_period &&
          {txi_ready, txo_valid, rxf_valid, rxa_valid} !== 4'b0000)
        fail($sformatf("txi_ready %b, txo_valid %b, rxf_valid %b, rxa_valid %b in core reset",
                       txi_ready, txo_valid, rxf_valid, rxa_valid));
    end
    if (core_cycle % 64 == 0)
      settle_counts();

    #(core_period / 4.0);

    // Transmit flits: hold an offer until it is taken
    if (txi_force) begin
      txi_force = 1'b0;
    end else if (txi_taken || !txi_valid) begin
      p = -1;
      if (txi_on && $urandom_range(999, 0) < txi_permille)
        p = next_txi_port();
      if (p >= 0) begin
        txi_valid = 1'b1;
        txi_port = 4'(p);
        txi_data = random_flit();
      end else begin
        txi_valid = 1'b0;
        txi_port = 4'($urandom());
        txi_data = {16{32'($urandom())}};
      end
    end

    // Receive and transmit handshakes
    case (rxf_mode)
      0: rxf_ready = 1'b1;
      1: rxf_ready = ($urandom_range(999, 0) >= rxf_low_permille);
      default: rxf_ready = 1'b0;
    endcase
    txo_ready = ($urandom_range(999, 0) < txo_permille);
  end

  // Outputs come from registers: they hold between edges while inputs move
  always @(posedge clk_core) begin : output_hold
    logic [1078:0] early;
    logic [1078:0] late;
    realtime edge_time;
    edge_time = $realtime;
    #(core_period / 8.0);
    early = {txi_ready, rxf_valid, rxf_data, rxf_port, rxf_seq, rxa_valid, rxa_port, rxa_kind, rxa_seq,
             txo_valid, txo_data, txo_port, txo_first, txo_link};
    #(core_period * 0.75);
    late = {txi_ready, rxf_valid, rxf_data, rxf_port, rxf_seq, rxa_valid, rxa_port, rxa_kind, rxa_seq,
            txo_valid, txo_data, txo_port, txo_first, txo_link};
    if (core_checks_on && reset_event_time < edge_time && early !== late)
      fail("a clk_core output changed between edges");
  end

  //--------------------------------------------------------------------------
  // Register host
  //--------------------------------------------------------------------------

  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CONTROL = 8'h04;
  localparam logic [7:0] A_PORT_ENABLE = 8'h08;
  localparam logic [7:0] A_RETRY_TIMEOUT = 8'h0C;
  localparam logic [7:0] A_GROUP_WAIT = 8'h10;
  localparam logic [7:0] A_STATUS = 8'h14;
  localparam logic [7:0] A_CORRECTED = 8'h20;
  localparam logic [7:0] A_DROPPED = 8'h28;
  localparam logic [7:0] A_NAK_SENT = 8'h30;
  localparam logic [7:0] A_REPLAYS = 8'h34;
  localparam logic [31:0] ID_VALUE = 32'h4B46_0001;
  localparam logic [31:0] STATUS_IDLE = 32'h0004_0300;

  bit      cfg_busy = 1'b0;
  bit      cfg_checks_on = 1'b0;
  realtime cfg_idle_from = 0;
  realtime cfg_phase_time = -1.0;
  int      cfg_limit = 17;
  int      crc_allowance = 0;

  always @(posedge clk_cfg) begin : cfg_monitor
    if (cfg_checks_on) begin
      if (rst_cfg_n !== 1'b1 && cfg_ack !== 1'b0)
        fail("cfg_ack not low in register reset");
      if (rst_cfg_n === 1'b1 && !cfg_busy && $realtime > cfg_idle_from && cfg_ack !== 1'b0)
        fail("cfg_ack without a request");
    end
  end

  // One access; a call at the end time of the last one follows it back to back
  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int cycles;
    if ($realtime != cfg_phase_time) begin
      @(posedge clk_cfg);
      #(cfg_period / 4.0);
    end
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = write ? wdata : 32'($urandom());
    cfg_busy = 1'b1;
    cycles = 0;
    rdata = '0;
    forever begin
      @(posedge clk_cfg);
      cycles++;
      if (cfg_ack === 1'b1)
        break;
      if (cycles > cfg_limit + 4) begin
        fail($sformatf("no cfg_ack for %s of 0x%02h", write ? "write" : "read", addr));
        break;
      end
    end
    rdata = cfg_rdata;
    if (cycles < 2)
      fail($sformatf("cfg_ack in the first cycle of the request to 0x%02h", addr));
    if (cycles > cfg_limit)
      fail($sformatf("cfg_ack after %0d cycles for 0x%02h", cycles, addr));
    if (!write && $isunknown(rdata))
      fail($sformatf("read of 0x%02h returns unknown bits", addr));
    #(cfg_period / 4.0);
    cfg_req = 1'b0;
    cfg_write = 1'($urandom());
    cfg_addr = 8'($urandom());
    cfg_busy = 1'b0;
    cfg_idle_from = $realtime;
    cfg_phase_time = $realtime;
  endtask

  // Accesses are served by one process, so back-to-back calls stay back to back
  bit          cmd_write = 1'b0;
  logic [7:0]  cmd_addr = '0;
  logic [31:0] cmd_wdata = '0;
  logic [31:0] cmd_rdata = '0;
  int          cmd_posted = 0;
  int          cmd_done = 0;

  initial begin : cfg_server
    logic [31:0] value;
    forever begin
      wait (cmd_posted != cmd_done);
      cfg_access(cmd_write, cmd_addr, cmd_wdata, value);
      cmd_rdata = value;
      cmd_done = cmd_posted;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    cmd_write = write;
    cmd_addr = addr;
    cmd_wdata = wdata;
    cmd_posted++;
    wait (cmd_done == cmd_posted);
    rdata = cmd_rdata;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, '0, value);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, addr, value, unused);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] seen;
    reg_read(addr, seen);
    if (seen !== value)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, addr, seen, value));
  endtask

  // Keep the last value too, because the DUT may still use it for a while
  function automatic void note_group_wait(int cycles);
    group_wait_before = group_wait;
    group_wait_changed = core_cycle;
    group_wait = cycles;
  endfunction

  task automatic set_group_wait(int cycles);
    reg_write(A_GROUP_WAIT, 32'(cycles));
    note_group_wait(cycles);
  endtask

  task automatic set_retry_timeout(int cycles);
    reg_write(A_RETRY_TIMEOUT, 32'(cycles));
    retry_timeout = cycles;
  endtask

  //--------------------------------------------------------------------------
  // Run utilities
  //--------------------------------------------------------------------------

  task automatic wait_ns(real ns);
    #(ns * 1000.0);
  endtask

  function automatic bit port_quiet(int p);
    return drx_expect[p].size() == 0 && dtx_expect[p].size() == 0 && ptx_buf[p].size() == 0 &&
           !cw_active[p] && !grp_open[p] && !owe_valid[p];
  endfunction

  // The peer's last ack for a port went out in an uncorrectable codeword, so
  // the port still holds flits that only its retry time-out will replay
  function automatic bit ack_lost(int p);
    return !owe_valid[p] && acked_count[p] < prx_expect[p];
  endfunction

  function automatic bit all_quiet();
    for (int p = 0; p < nports; p++)
      if (port_enable[p] && (!port_quiet(p) || ack_lost(p)))
        return 1'b0;
    return !txi_valid;
  endfunction

  task automatic report_progress(string label);
    note($sformatf("%s: %0d codewords sent, %0d flits delivered, %0d flits accepted, %0d naks, %0d replays seen",
                   label, codewords_sent, delivered_total, txi_accepted_total, rxa_naks, replays_visible));
  endtask

  task automatic run_for(real us, string label);
    real left;
    left = us;
    while (left > 0.0) begin
      wait_ns(((left > 2.0) ? 2.0 : left) * 1000.0);
      left = left - 2.0;
      report_progress(label);
    end
  endtask

  function automatic bit port_up(int p);
    return link_state[p] == LINK_RUNNING && !peer_answered[p] && !dut_restarting[p];
  endfunction

  task automatic link_up(real timeout_us);
    realtime deadline;
    bit up;
    deadline = $realtime + timeout_us * 1.0e6;
    forever begin
      up = 1'b1;
      for (int p = 0; p < nports; p++)
        if (port_enable[p] && !port_up(p))
          up = 1'b0;
      if (up)
        break;
      if ($realtime > deadline) begin
        for (int p = 0; p < nports; p++)
          if (port_enable[p] && !port_up(p))
            fail($sformatf("port %0d: restart handshake not complete (%s, peer %s%s)", p,
                           dut_restarting[p] ? "port restarting" : "port resumed",
                           (link_state[p] == LINK_RESTARTING) ? "restarting" : "running",
                           peer_answered[p] ? " and answered" : ""));
        break;
      end
      wait_ns(50.0);
    end

    // Let the last restart codewords on the bus be decoded
    for (int p = 0; p < nports; p++)
      while (cw_active[p] && cw_kind[p] != END_PLAIN && cw_kind[p] != END_FAILED)
        wait_ns(20.0);
    wait_ns(200.0);
    note($sformatf("link up on %0d ports", $countones(port_enable)));
  endtask

  task automatic stop_traffic();
    txi_on = 1'b0;
    for (int p = 0; p < nports; p++)
      gen_credit[p] = 0;
  endtask

  task automatic drain(real timeout_us);
    realtime deadline;
    bit waiting [PORTS];
    stop_traffic();
    rxf_mode = 0;
    txo_permille = 1000;
    deadline = $realtime + timeout_us * 1.0e6;
    for (int p = 0; p < nports; p++)
      waiting[p] = 1'b0;
    while (!all_quiet()) begin
      for (int p = 0; p < nports; p++)
        if (port_enable[p] && ack_lost(p) && !waiting[p]) begin
          waiting[p] = 1'b1;
          note($sformatf("port %0d: ack for flit %0d lost, waiting for the retry time-out", p,
                         (prx_expect[p] - 1) & 255));
        end
      if ($realtime > deadline) begin
        for (int p = 0; p < nports; p++)
          if (port_enable[p] && (!port_quiet(p) || ack_lost(p)))
            fail($sformatf("port %0d not drained: %0d flits owed on rxf, %0d core flits not at the peer, %0d unacked at the peer, %0d whose ack was lost",
                           p, drx_expect[p].size(), dtx_expect[p].size(), ptx_buf[p].size(),
                           ack_lost(p) ? prx_expect[p] - acked_count[p] : 0));
        break;
      end
      wait_ns(50.0);
    end
    wait_ns(500.0);
    note("traffic drained");
  endtask

  task automatic wait_settled();
    realtime deadline;
    deadline = $realtime + settle_ps + 1.0e6;
    while (pending.size() > 0 && $realtime < deadline)
      wait_ns(100.0);
    settle_counts();
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    string names [4];
    names[0] = "CORRECTED";
    names[1] = "UNCORRECTABLE";
    names[2] = "DROPPED";
    names[3] = "CRC_FAIL";
    wait_settled();
    for (int k = 0; k < 4; k++) begin
      int top;
      top = count_maybe[k] + ((k == C_CRC_FAIL) ? crc_allowance : 0);
      reg_read(A_CORRECTED + 8'(4 * k), value);
      if (value < 32'(count_sure[k]) || value > 32'(top))
        fail($sformatf("%s: %s reads %0d, expected %0d to %0d", where, names[k], value, count_sure[k], top));
    end
    reg_read(A_NAK_SENT, value);
    if (value != 32'(rxa_naks))
      fail($sformatf("%s: NAK_SENT reads %0d, rxa gave %0d naks", where, value, rxa_naks));
    reg_read(A_REPLAYS, value);
    if (value < 32'(replays_visible) || value > 32'(replays_visible + peer_naks_sent + replay_allowance))
      fail($sformatf("%s: REPLAYS reads %0d, expected %0d to %0d", where, value, replays_visible,
                     replays_visible + peer_naks_sent + replay_allowance));
    note($sformatf("%s: counters checked (corrected %0d, uncorrectable %0d, naks %0d, replays seen %0d)",
                   where, count_sure[C_CORRECTED], count_sure[C_UNCORRECTABLE], rxa_naks, replays_visible));
  endtask

  task automatic final_checks();
    check_counters("end of run");
    reg_expect(A_STATUS, STATUS_IDLE | (mode_b ? 32'h0000_000F : 32'h0), "final status");
    for (int p = 0; p < nports; p++) begin
      if (!port_enable[p])
        continue;
      if (verdict_count_exact && (verdict_count[p] < verdicts_expected[p] ||
                                  verdict_count[p] > verdicts_expected[p] + verdict_slack[p]))
        fail($sformatf("port %0d: %0d verdicts on rxa for %0d codewords that owe one%s", p,
                       verdict_count[p], verdicts_expected[p],
                       (verdict_slack[p] > 0) ? $sformatf(" and %0d null codewords that owe one if dropped",
                                                          verdict_slack[p]) : ""));
      if (verdict_seen[p] && verdict_e[p] != (drx_next[p] & 255))
        fail($sformatf("port %0d: last verdict expects %0d, but %0d was delivered next", p,
                       verdict_e[p], drx_next[p] & 255));
    end
  endtask

  function automatic void on_core_reset();
    for (int p = 0; p < nports; p++) begin
      dtx_expect[p].delete();
      accepted_count[p] = 0;
      acked_count[p] = 0;
      drx_blocked[p] = 1'b1;
      verdict_seen[p] = 1'b0;
      rxa_queue[p].delete();
      grp_open[p] = 1'b0;
      last_group_short[p] = 1'b0;
      closed_early[p] = 1'b0;
      dut_restarting[p] = port_enable_written[p];
      dut_answered[p] = 1'b0;
      dut_may_reply[p] = 1'b0;
      dut_resumed[p] = 1'b0;
      peer_reply_in_time[p] = 1'b0;
      spare_low[p].delete();
      spare_low[p].push_back(0);
      dut_e[p] = 0;
      requests_after_resume[p] = 0;
      reply_verdict_due[p] = 1'b0;
      if (port_enable_written[p] && link_state[p] == LINK_DOWN)
        link_state[p] = LINK_RUNNING;
      if (!port_enable_written[p]) begin
        link_state[p] = LINK_DOWN;
        gen_credit[p] = 0;
        cw_active[p] = 1'b0;
        reset_numbers(p);
        drx_blocked[p] = 1'b1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      count_sure[k] = 0;
      count_maybe[k] = 0;
    end
    unsettle_counts(6.0e6);
    rxa_naks = 0;
    replays_visible = 0;
    peer_naks_sent = 0;
    port_enable = port_enable_written;
  endfunction

  // Pulse rst_core_n; offer a flit in the first cycle after it ends
  task automatic core_reset_pulse(real hold_ns, bit offer);
    int p;
    @(posedge clk_core);
    #(core_period / 2.0);
    rst_core_n = 1'b0;
    reset_event_time = $realtime;
    on_core_reset();
    note("rst_core_n asserted");
    wait_ns(hold_ns);
    @(posedge clk_core);
    #(core_period / 2.0);
    rst_core_n = 1'b1;
    reset_event_time = $realtime;
    dut_release_time = $realtime;
    restart_waiting = 0;
    if (offer) begin
      p = 0;
      while (!port_enable[p])
        p++;
      txi_valid = 1'b1;
      txi_port = 4'(p);
      txi_data = random_flit();
    end
    note("rst_core_n released");
  endtask

  task automatic switch_rate(bit slow);
    logic [31:0] status;
    realtime deadline;
    if (slow)
      set_pcs_rate(1'b1);
    wait_ns(200.0);
    reg_write(A_CONTROL, {31'd0, slow});
    reg_expect(A_CONTROL, {31'd0, slow}, "rate control");
    deadline = $realtime + 5.0e6;
    forever begin
      reg_read(A_STATUS, status);
      if (status[4:0] == (slow ? 5'h0F : 5'h00))
        break;
      if ($realtime > deadline) begin
        fail($sformatf("STATUS 0x%08h: rate switch did not complete", status));
        break;
      end
    end
    mode_b = slow;
    settle_ps = slow ? 6.0e6 : 3.0e6;
    if (!slow)
      set_pcs_rate(1'b0);
    note($sformatf("channels now in mode %s (STATUS 0x%08h)", slow ? "B" : "A", status));
  endtask

  task automatic start_up();
    pcs_ppm = real'($urandom_range(200, 0)) - 100.0;
    set_pcs_rate(1'b0);
    clocks_ready = 1'b1;
    note($sformatf("%s: clk_core %.1f ps, clk_pcs %.4f ps (%.0f ppm)", test_name, core_period, pcs_period, pcs_ppm));
    wait_ns(150.0);
    $asserton;
    if (resets_together) begin
      // The register block's first transfer of its settings reaches the
      // clk_core copies about 27 clk_core cycles after this release, when the
      // core side has left reset, so the transmit side takes its enabled
      // ports from the copies' reset values: link_up below then fails on a
      // port whose bit resets low, because that port never restarts
      rst_cfg_n = 1'b1;
      rst_pcs_n = 1'b1;
      rst_core_n = 1'b1;
      note("rst_cfg_n, rst_pcs_n and rst_core_n released together");
    end else begin
      rst_cfg_n = 1'b1;
      wait_ns(37.0);
      rst_pcs_n = 1'b1;
      wait_ns(41.0);
      rst_core_n = 1'b1;
    end
    reset_event_time = $realtime;
    dut_release_time = $realtime;
    repeat (4) @(posedge clk_core);
    core_checks_on = 1'b1;
    cfg_checks_on = 1'b1;

    // Reset values
    reg_expect(A_ID, ID_VALUE, "reset value");
    reg_expect(A_CONTROL, 32'h0, "reset value");
    reg_expect(A_PORT_ENABLE, 32'h0000_FFFF, "reset value");
    reg_expect(A_RETRY_TIMEOUT, 32'd4096, "reset value");
    reg_expect(A_GROUP_WAIT, 32'd512, "reset value");
    for (int k = 0; k < 6; k++)
      reg_expect(A_CORRECTED + 8'(4 * k), 32'h0, "reset value");
    link_up(8.0);
    reg_expect(A_STATUS, STATUS_IDLE, "status after reset");
  endtask

  function automatic real window_rate();
    int first;
    int last;
    first = -1;
    for (int i = 0; i < mark_time.size(); i++)
      if (mark_time[i] >= mark_time[0] + 3.0e6) begin
        first = i;
        break;
      end
    last = mark_time.size() - 1;
    if (first < 0 || last - first < 4)
      return -1.0;
    return real'(mark_count[last] - mark_count[first]) * 512.0 / ((mark_time[last] - mark_time[first]) / 1000.0);
  endfunction

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  task automatic traffic_all(int txi_rate);
    for (int p = 0; p < nports; p++)
      if (port_enable[p])
        gen_credit[p] = -1;
    txi_ports = port_enable;
    txi_permille = txi_rate;
    txi_on = (txi_rate > 0);
  endtask

  task automatic run_workload();
    real rate;
    start_up();
    tdm = 1'b1;
    background_errors = 15;
    traffic_all(250);
    measure_on = 1'b1;
    mark_port = 0;
    run_for(13.0, "workload");
    measure_on = 1'b0;
    rate = window_rate();
    if (rate < 0.0)
      fail("too few codewords delivered to measure the receive rate");
    note($sformatf("receive rate %.3f Gb/s over %0d codewords of port 0", rate, mark_time.size()));
    $display("FIGURE rx_gbps %.2f", rate);
    drain(20.0);
    final_checks();
  endtask

  // Both modes see the same traffic in clk_pcs cycles, from the same clk_pcs phase. The
  // rounds start LATENCY_IDLE_LEAD cycles after the bus's idle cycle, so that the next one
  // falls between port 3's fourth and fifth codewords and moves no row. An idle cycle
  // inside a codeword can put another port's row ahead of its last row in one mode only.
  task automatic latency_rounds(int rounds, string label);
    longint first_cycle;
    lat_worst = -1;
    lat_samples = 0;

    // Fixed phase, then the idle cycle's place
    lock_pcs();
    @(posedge clk_pcs);
    #(pcs_period / 4.0);
    while (pcs_cycle % 4096 != LATENCY_IDLE_LEAD - 1) begin
      @(posedge clk_pcs);
      #(pcs_period / 4.0);
    end

    // Sweep the crossing phase through one full turn
    pcs_ppm = 300.0;
    set_pcs_rate(mode_b);
    first_cycle = pcs_cycle + 1;
    gate_cycles = 872;
    for (int p = 0; p < 4; p++) begin
      start_cycle[p] = first_cycle + longint'(218 * p);
      gen_credit[p] = 10 * rounds;
    end
    latency_on = 1'b1;
    wait_ns((real'(rounds) + 1.5) * 872.0 * pcs_period / 1000.0);
    drain(10.0);
    latency_on = 1'b0;
    gate_cycles = 0;
    for (int p = 0; p < 4; p++)
      start_cycle[p] = 0;
    if (lat_samples < 4 * rounds)
      fail($sformatf("%s: only %0d latency samples for %0d codewords", label, lat_samples, 4 * rounds));
    note($sformatf("%s: worst %0d clk_fec cycles over %0d codewords", label, lat_worst, lat_samples));
  endtask

  // One codeword on port 1 of every channel after a gap, optionally held open after some symbols;
  // returns each channel's latency and the clk_core parity of its last symbol
  task automatic sleep_round(int gap, int start_parity, int hold_at, int hold_cycles, output int latency [4],
                             output int parity [4]);
    int seen [4];
    bit done;
    realtime deadline;
    repeat (gap) @(posedge clk_pcs);
    if (pcs_cycle % 2 != longint'(start_parity))
      @(posedge clk_pcs);
    #(pcs_period / 2.0);

    // Stagger the channels, so that their flits never wait for each other on rxf_*
    for (int c = 0; c < 4; c++) begin
      if (c > 0) begin
        repeat (4) @(posedge clk_pcs);
        #(pcs_period / 2.0);
      end
      seen[c] = lat_seen[4 * c + 1];
      pause_at[4 * c + 1] = hold_at;
      pause_length[4 * c + 1] = hold_cycles;
      gen_credit[4 * c + 1] = 10;
    end
    deadline = $realtime + real'(hold_cycles + 1000) * pcs_period;
    do begin
      wait_ns(20.0);
      done = 1'b1;
      for (int c = 0; c < 4; c++)
        if (lat_seen[4 * c + 1] == seen[c])
          done = 1'b0;
    end while (!done && $realtime < deadline);
    for (int c = 0; c < 4; c++) begin
      latency[c] = (lat_seen[4 * c + 1] == seen[c]) ? -1 : lat_last[4 * c + 1];
      parity[c] = lat_last_parity[4 * c + 1];
      if (latency[c] < 0)
        fail($sformatf("channel %0d sleep: no flit of an isolated codeword", c));
    end
  endtask

  // Lock clk_pcs to clk_core, its rising edge half a period after clk_core's
  task automatic lock_pcs();
    realtime core_edge;
    real offset;
    pcs_ppm = 0.0;
    set_pcs_rate(mode_b);
    @(posedge clk_core);
    core_edge = $realtime;
    @(posedge clk_pcs);
    offset = $realtime - core_edge;
    while (offset >= core_period)
      offset = offset - core_period;
    pcs_slip = 0.5 * core_period - offset;
    if (pcs_slip < 0.0)
      pcs_slip = pcs_slip + core_period;
    repeat (3) @(posedge clk_pcs);
  endtask

  // Channel sleep as the ports show it. A codeword whose last beat is held
  // back for longer than the idle time finds the clock stopped, so its last
  // row is read a few cycles later than after a shorter hold. A sleep must
  // leave the readers' alternation where a running clock would have left it,
  // so the shorter hold takes the same time after the sleeps as before them.
  task automatic sleep_checks();
    int steady_low [4];
    int steady_high [4];
    int held [4][2];
    int latency [4];
    int parity [4];
    bit late [4];
    note("channel sleep: clk_pcs locked to clk_core, port 1 of each channel");
    lock_pcs();
    tdm = 1'b0;
    latency_on = 1'b1;
    for (int c = 0; c < 4; c++) begin
      steady_low[c] = 1000;
      steady_high[c] = -1;
      held[c][0] = -1;
      held[c][1] = -1;
      late[c] = 1'b0;
    end

    // Isolated codewords while the clocks run
    for (int i = 0; i < 2; i++) begin
      sleep_round(300, i, -1, 0, latency, parity);
      for (int c = 0; c < 4; c++) begin
        steady_low[c] = (latency[c] < steady_low[c]) ? latency[c] : steady_low[c];
        steady_high[c] = (latency[c] > steady_high[c]) ? latency[c] : steady_high[c];
      end
    end

    // The first codeword after a sleep between codewords
    for (int i = 0; i < 2; i++) begin
      sleep_round(1400, i, -1, 0, latency, parity);
      for (int c = 0; c < 4; c++)
        if (latency[c] < steady_low[c] || latency[c] > steady_high[c])
          fail($sformatf("channel %0d sleep: first codeword after a sleep took %0d clk_fec cycles, %0d to %0d while the clock ran",
                         c, latency[c], steady_low[c], steady_high[c]));
    end

    // Last beat held back for 900 cycles, then 1,100, then 900 again
    for (int i = 0; i < 6; i++) begin
      sleep_round(400, i % 2, 540, (i / 2 == 1) ? 1100 : 900, latency, parity);
      for (int c = 0; c < 4; c++) begin
        if (i < 2) begin
          held[c][parity[c]] = latency[c];
        end else if (i < 4) begin
          if (latency[c] < held[c][parity[c]])
            fail($sformatf("channel %0d sleep: last beat held 1,100 cycles gives %0d clk_fec cycles, %0d after 900",
                           c, latency[c], held[c][parity[c]]));
          late[c] = late[c] || latency[c] > held[c][parity[c]];
          if (latency[c] > 96)
            fail($sformatf("channel %0d sleep: %0d clk_fec cycles after the clock woke", c, latency[c]));
        end else if (latency[c] != held[c][parity[c]]) begin
          fail($sformatf("channel %0d sleep: last beat held 900 cycles gives %0d clk_fec cycles after a sleep, %0d before it, so the readers woke off their alternation",
                         c, latency[c], held[c][parity[c]]));
        end
      end
    end
    for (int c = 0; c < 4; c++)
      if (!late[c])
        fail($sformatf("channel %0d sleep: a last beat held 1,100 cycles is never read later than one held 900, so the clock did not stop",
                       c));
      else
        note($sformatf("channel %0d sleep: isolated codewords %0d to %0d clk_fec cycles, last beat held 900 cycles %0d and %0d",
                       c, steady_low[c], steady_high[c], held[c][0], held[c][1]));
    latency_on = 1'b0;
    tdm = 1'b1;
  endtask

  task automatic run_latency();
    int worst_a;
    int worst_b;
    start_up();
    tdm = 1'b1;
    latency_rounds(5, "mode A latency");
    worst_a = lat_worst;
    switch_rate(1'b1);
    latency_rounds(5, "mode B latency");
    worst_b = lat_worst;
    if (worst_a != worst_b)
      fail($sformatf("latency differs between modes: %0d clk_fec cycles in A, %0d in B", worst_a, worst_b));
    $display("FIGURE fec_latency_cycles %0d", (worst_a > worst_b) ? worst_a : worst_b);
    switch_rate(1'b0);
    sleep_checks();
    final_checks();
  endtask

  task automatic run_mode_b();
    real rate;
    start_up();
    switch_rate(1'b1);
    tdm = 1'b1;
    background_errors = 15;
    background_uncorrectable = 20;
    traffic_all(250);
    measure_on = 1'b1;
    run_for(14.0, "mode B");
    measure_on = 1'b0;
    rate = window_rate();
    note($sformatf("mode B receive rate %.3f Gb/s", rate));
    drain(25.0);
    final_checks();
  endtask

  // Codewords of port 9 cut short while port 10 of the same channel carries
  // traffic: each gives nak E, and port 10 keeps one verdict a codeword
  task automatic cut_beside_busy();
    int expected [2];
    int verdicts [2];
    int naks;
    note("port 9 codewords cut short while port 10 is busy");
    for (int k = 0; k < 2; k++) begin
      gen_credit[9 + k] = 0;
      txi_ports[9 + k] = 1'b0;
      settle_port(9 + k, "before the cut codewords");
    end
    for (int k = 0; k < 2; k++) begin
      gen_credit[9 + k] = -1;
      txi_ports[9 + k] = 1'b1;
      expected[k] = verdicts_expected[9 + k];
      verdicts[k] = verdict_count[9 + k];
    end
    naks = port_naks[9];
    for (int i = 0; i < 6; i++) begin
      fault_cut[9] = 100 + 88 * i;
      wait_ns(400.0);
    end
    gen_credit[9] = 0;
    gen_credit[10] = 0;
    txi_ports[9] = 1'b0;
    txi_ports[10] = 1'b0;
    settle_port(9, "cut beside a busy port");
    settle_port(10, "cut beside a busy port");
    for (int k = 0; k < 2; k++)
      if (verdict_count[9 + k] - verdicts[k] != verdicts_expected[9 + k] - expected[k])
        fail($sformatf("port %0d: %0d verdicts on rxa for %0d codewords while port 9 codewords were cut short",
                       9 + k, verdict_count[9 + k] - verdicts[k], verdicts_expected[9 + k] - expected[k]));
    if (port_naks[9] - naks < 6)
      fail($sformatf("port 9: %0d naks for 6 codewords cut short", port_naks[9] - naks));
    gen_credit[9] = -1;
    gen_credit[10] = -1;
    txi_ports[9] = 1'b1;
    txi_ports[10] = 1'b1;
  endtask

  task automatic run_rate_switch();
    logic [31:0] dropped;
    int naks;
    start_up();
    background_errors = 8;
    traffic_all(300);
    run_for(2.0, "mode A traffic");
    cut_beside_busy();
    naks = rxa_naks;
    switch_rate(1'b1);
    run_for(3.0, "mode B traffic");
    switch_rate(1'b0);
    run_for(2.0, "mode A traffic");
    if (rxa_naks != naks)
      fail($sformatf("%0d naks across the rate switches", rxa_naks - naks));

    // Set rate_b with clk_pcs left fast, so the pools fill and drop codewords.
    // Every dropped codeword still gives one verdict, a nak, so verdicts are
    // counted exactly, but a null codeword owes one only if it was dropped.
    note("rate_b set while clk_pcs stays at the mode A rate");
    unsettle_counts(3.5e6);
    verdict_count_exact = 1'b1;
    count_maybe[C_DROPPED] += 1000;
    for (int p = 0; p < nports; p++)
      verdict_slack[p] = -null_codewords[p];
    reg_write(A_CONTROL, 32'd1);
    run_for(2.0, "pools overloaded");
    switch_rate(1'b0);
    drain(20.0);
    for (int p = 0; p < nports; p++)
      verdict_slack[p] += null_codewords[p];
    reg_read(A_DROPPED, dropped);
    if (dropped == 0)
      fail("no codeword dropped while the pools were overloaded");
    else if (32'(rxa_naks) < dropped)
      fail($sformatf("%0d codewords dropped in the overload, but only %0d naks on rxa", dropped, rxa_naks));
    else
      note($sformatf("overload: %0d codewords dropped, %0d naks", dropped, rxa_naks));
    final_checks();
  endtask

  // Send one codeword with a fault on port p and check its verdict
  task automatic error_step(int p, string label, int errors, int zone, int crc_flit, int shift, int rewind,
                            int delivered, bit nak, int crc_expect);
    int first;
    int verdicts_before;
    int seen_kind;
    int seen_seq;
    int expected_seq;
    realtime deadline;
    deadline = $realtime + 5.0e6;
    while (!port_quiet(p) && $realtime < deadline)
      wait_ns(20.0);
    first = drx_next[p];
    verdicts_before = verdict_count[p];
    fault_errors[p] = errors;
    fault_zone[p] = zone;
    fault_crc_flit[p] = crc_flit;
    fault_seq_shift[p] = shift;
    fault_rewind[p] = rewind;
    fault_crc_expect[p] = crc_expect;
    gen_credit[p] = 10 - rewind;
    deadline = $realtime + 3.0e6;
    while (verdict_count[p] == verdicts_before && $realtime < deadline)
      @(posedge clk_core);
    if (verdict_count[p] == verdicts_before) begin
      fail($sformatf("port %0d %s: no verdict", p, label));
      return;
    end
    seen_kind = rxa_last_kind[p];
    seen_seq = rxa_last_seq[p];
    repeat (60) @(posedge clk_core);
    // An uncorrectable codeword may deliver flits before the failure is known
    if (errors > 15 && drx_next[p] - first <= 10)
      delivered = drx_next[p] - first;
    expected_seq = (first + delivered - (nak ? 0 : 1)) & 255;
    if (seen_kind != (nak ? 2 : 1) || seen_seq != expected_seq)
      fail($sformatf("port %0d %s: verdict %0d/%0d, expected %0d/%0d", p, label, seen_kind, seen_seq,
                     nak ? 2 : 1, expected_seq));
    if (drx_next[p] - first != delivered)
      fail($sformatf("port %0d %s: %0d flits delivered, expected %0d", p, label, drx_next[p] - first, delivered));
    deadline = $realtime + 5.0e6;
    while (!port_quiet(p) && $realtime < deadline)
      wait_ns(20.0);
    if (!port_quiet(p))
      fail($sformatf("port %0d %s: no recovery", p, label));
    note($sformatf("port %0d %s: verdict %s %0d, %0d flits delivered", p, label, nak ? "nak" : "ack",
                   seen_seq, delivered));
  endtask

  // A codeword stopped before 544 symbols gives nak E and is replayed
  task automatic cut_step(int p, string label, int cut, bit request);
    int first;
    int verdicts_before;
    int replies;
    int naks;
    realtime deadline;

    // Let verdicts for codewords still in the channel arrive first
    settle_port(p, label);
    repeat (400) @(posedge clk_core);
    first = drx_next[p];
    naks = port_naks[p];
    verdicts_before = verdict_count[p];
    replies = dut_replies[p];
    fault_cut[p] = cut;
    fault_cut_request[p] = request;
    gen_credit[p] = 20;
    deadline = $realtime + 3.0e6;
    while (verdict_count[p] == verdicts_before && $realtime < deadline)
      @(posedge clk_core);
    if (verdict_count[p] == verdicts_before)
      fail($sformatf("port %0d %s: no verdict", p, label));
    else if (rxa_last_kind[p] != 2 || rxa_last_seq[p] != (first & 255))
      fail($sformatf("port %0d %s: verdict %0d/%0d, a dropped codeword gives nak %0d", p, label,
                     rxa_last_kind[p], rxa_last_seq[p], first & 255));
    settle_port(p, label);
    if (drx_next[p] - first != 20)
      fail($sformatf("port %0d %s: %0d of 20 flits delivered", p, label, drx_next[p] - first));
    if (dut_replies[p] != replies)
      fail($sformatf("port %0d %s: the port answered a request that was dropped", p, label));
    if (port_naks[p] - naks != (request ? 1 : 2))
      fail($sformatf("port %0d %s: %0d naks, expected %0d", p, label, port_naks[p] - naks, request ? 1 : 2));
    note($sformatf("port %0d %s: nak %0d, then 20 flits delivered", p, label, first & 255));
  endtask

  typedef struct {
    string label;
    int    errors;
    int    zone;
    int    crc_flit;
    int    shift;
    int    rewind;
    int    delivered;
    bit    nak;
    int    crc_expect;
  } step_t;

  function automatic step_t make_step(string label, int errors, int zone, int crc_flit, int shift, int rewind,
                                      int delivered, bit nak, int crc_expect);
    step_t step;
    step.label = label;
    step.errors = errors;
    step.zone = zone;
    step.crc_flit = crc_flit;
    step.shift = shift;
    step.rewind = rewind;
    step.delivered = delivered;
    step.nak = nak;
    step.crc_expect = crc_expect;
    return step;
  endfunction

  task automatic run_errors();
    step_t steps [$];
    step_t step;
    int p;
    start_up();
    settle_ps = 1.0e6;
    steps.push_back(make_step("clean codeword", 0, 0, -1, 0, 0, 10, 1'b0, 0));
    steps.push_back(make_step("15 errors in payload and parity", 15, 3, -1, 0, 0, 10, 1'b0, 0));
    steps.push_back(make_step("15 errors at the edges", 15, 2, -1, 0, 0, 10, 1'b0, 0));
    steps.push_back(make_step("15 errors in parity", 15, 1, -1, 0, 0, 10, 1'b0, 0));
    steps.push_back(make_step("16 errors", 16, 0, -1, 0, 0, 0, 1'b1, 0));
    steps.push_back(make_step("30 errors", 30, 0, -1, 0, 0, 0, 1'b1, 0));
    steps.push_back(make_step("CRC failure in flit 4", 0, 0, 4, 0, 0, 4, 1'b1, 1));
    steps.push_back(make_step("CRC failure in flit 0", 0, 0, 0, 0, 0, 0, 1'b1, 1));
    steps.push_back(make_step("CRC failure in flit 9", 0, 0, 9, 0, 0, 9, 1'b1, 1));
    steps.push_back(make_step("15 errors and CRC failure in flit 2", 15, 3, 2, 0, 0, 2, 1'b1, 1));
    steps.push_back(make_step("first_seq three below", 0, 0, -1, -3, 0, 0, 1'b1, 7));
    steps.push_back(make_step("first_seq one below", 0, 0, -1, -1, 0, 0, 1'b1, 9));
    steps.push_back(make_step("first_seq five above", 0, 0, -1, 5, 0, 0, 1'b1, 0));
    steps.push_back(make_step("overlapping replay of four", 0, 0, -1, 0, 4, 6, 1'b0, 0));
    for (int i = 0; i < 2 * steps.size(); i++) begin
      p = (i < steps.size()) ? 0 : 13;
      step = steps[i % steps.size()];
      error_step(p, step.label, step.errors, step.zone, step.crc_flit, step.shift, step.rewind,
                 step.delivered, step.nak, step.crc_expect);
      if (i == steps.size() - 1 || i == 2 * steps.size() - 1)
        check_counters($sformatf("after port %0d steps", p));
    end

    // Codewords cut short on channels 1 and 2
    cut_step(5, "codeword cut one symbol short", 543, 1'b0);
    cut_step(9, "restart request cut short", 200, 1'b1);
    check_counters("after the cut codewords");
    drain(10.0);
    final_checks();
  endtask

  // One flit whose acks are lost, and a second that opens a group half a GROUP_WAIT before
  // the first flit's RETRY_TIMEOUT runs out, so the time-out must close that group early
  task automatic open_group_timeout(int p);
    longint first_taken;
    longint accepted;
    int replays;
    int after_open;
    realtime deadline;
    note($sformatf("port %0d: retry time-out while a group is open", p));
    settle_port(p, "before the open-group time-out");
    replays = port_replays[p];
    after_open = replays_after_open_group;
    gen_credit[p] = 0;
    lossy_until[p] = $realtime + real'(retry_timeout + 2 * group_wait + 1000) * core_period;

    // First flit, never acked in time
    txi_ports = 16'(1) << p;
    txi_permille = 1000;
    txi_budget = 1;
    accepted = txi_accepted_total;
    txi_on = 1'b1;
    while (txi_accepted_total == accepted)
      @(posedge clk_core);
    first_taken = txi_last_accept[p];

    // Second flit, its group still open when the timer runs out
    while (core_cycle < first_taken + longint'(retry_timeout - group_wait / 2))
      @(posedge clk_core);
    txi_budget = 1;
    accepted = txi_accepted_total;
    while (txi_accepted_total == accepted)
      @(posedge clk_core);
    txi_on = 1'b0;
    txi_budget = -1;
    note($sformatf("port %0d: second flit taken %0d cycles after the first", p, txi_last_accept[p] - first_taken));

    deadline = $realtime + real'(retry_timeout + 2 * group_wait) * core_period;
    while (port_replays[p] == replays && $realtime < deadline)
      @(posedge clk_core);
    if (port_replays[p] == replays)
      fail($sformatf("port %0d: no replay within RETRY_TIMEOUT plus 2 GROUP_WAIT of the first flit", p));
    else if (replays_after_open_group == after_open)
      fail("no replay began while a group was open");
    settle_port(p, "after the open-group time-out");
  endtask

  task automatic run_replay();
    logic [31:0] value;
    start_up();
    reg_write(A_PORT_ENABLE, 32'h0000_0003);
    port_enable_written = 16'h0003;
    core_reset_pulse(100.0, 1'b0);
    link_up(8.0);
    set_retry_timeout(1500);
    set_group_wait(300);
    replay_allowance = 200;

    // Lost groups and acks: the retry timer replays, a nak hits the replay
    note("lost acks on port 0, then a nak during the replay");
    txi_ports = 16'h0001;
    txi_permille = 1000;
    gen_credit[0] = 0;
    txi_on = 1'b1;
    rx_lose[0] = 3;
    rx_lose_in_replay[0] = 1'b1;
    lossy_until[0] = $realtime + 1.0e6;
    txo_permille = 250;
    run_for(2.0, "replay");
    txi_on = 1'b0;
    run_for(4.0, "replay");
    txo_permille = 1000;
    if (naks_during_replay == 0)
      fail("no nak reached port 0 during a replay");

    // A replay while a group is open
    open_group_timeout(1);

    note("slow traffic on port 1 with lost acks");
    txi_ports = 16'h0002;
    txi_permille = 25;
    txi_on = 1'b1;
    gen_credit[1] = 0;
    lossy_until[1] = $realtime + 2.5e6;
    run_for(5.0, "replay");
    if (replays_visible < 2)
      fail($sformatf("only %0d replays seen", replays_visible));
    drain(20.0);
    reg_read(A_REPLAYS, value);
    note($sformatf("REPLAYS reads %0d, %0d seen on txo, %0d after an open group, %0d naks during a replay",
                   value, replays_visible, replays_after_open_group, naks_during_replay));
    final_checks();
  endtask

  task automatic run_oneway();
    int replays_before;
    longint accepted_before;
    start_up();

    // Receive only: verdicts return in null codewords
    note("receive only");
    traffic_all(0);
    run_for(5.0, "receive only");
    stop_traffic();
    drain(10.0);
    for (int p = 0; p < nports; p++)
      if (dut_null_verdicts[p] == 0)
        fail($sformatf("port %0d: no verdict came back in a null codeword", p));
    if (peer_stalls != 0 || peer_timeouts != 0)
      fail($sformatf("peer waited for acks: %0d window stalls, %0d time-outs", peer_stalls, peer_timeouts));
    for (int c = 0; c < 4; c++)
      quiet_verdict(4 * c + (c + 1) % 4);

    // Transmit only: the peer acks in null codewords
    note("transmit only");
    replays_before = replays_visible;
    accepted_before = txi_accepted_total;
    txi_ports = 16'hFFFF;
    txi_permille = 1000;
    txi_on = 1'b1;
    run_for(5.0, "transmit only");
    drain(10.0);
    if (peer_null_verdicts < PORTS)
      fail($sformatf("only %0d null codewords with verdicts from the peer", peer_null_verdicts));
    if (replays_visible != replays_before)
      fail($sformatf("%0d replays while acks flowed in null codewords", replays_visible - replays_before));
    if (txi_max_stall > retry_timeout / 2)
      fail($sformatf("txi_ready low for %0d cycles in a row", txi_max_stall));
    note($sformatf("transmit only: %0d flits accepted, longest txi stall %0d cycles",
                   txi_accepted_total - accepted_before, txi_max_stall));
    final_checks();
  endtask

  // A verdict that arrives while a group of ten fills waits for the port to go
  // quiet, and leaves in a null codeword 17 to 24 cycles after the last flit
  // was numbered. The group is timed to take the verdict on rxa_* between its
  // third and eighth flit, so that neither its link word nor the next carries it.
  task automatic quiet_verdict(int p);
    longint start;
    longint last_flit;
    longint wait_cycles;
    longint accepted;
    int delay;
    int verdicts;
    int nulls;
    int taken_at;
    bit timed;
    realtime deadline;
    note($sformatf("quiet port: verdict owed on port %0d after a group of ten", p));

    // Cycles from the peer's codeword to its verdict
    settle_port(p, "before the quiet verdict");
    verdicts = verdict_count[p];
    start = core_cycle;
    gen_credit[p] = 10;
    deadline = $realtime + 2.0e6;
    while (verdict_count[p] == verdicts && $realtime < deadline)
      @(posedge clk_core);
    delay = int'(core_cycle - start);
    settle_port(p, "before the quiet verdict");

    timed = 1'b0;
    for (int trial = 0; trial < 4 && !timed; trial++) begin
      verdicts = verdict_count[p];
      nulls = dut_null_verdicts[p];
      accepted = txi_accepted_total;
      taken_at = -1;
      start = core_cycle;
      gen_credit[p] = 10;
      while (core_cycle < start + longint'(delay) - 14)
        @(posedge clk_core);
      txi_ports = 16'(1) << p;
      txi_permille = 1000;
      txi_budget = 10;
      txi_on = 1'b1;
      deadline = $realtime + 2.0e6;
      while ((taken_at < 0 || txi_accepted_total - accepted < 10) && $realtime < deadline) begin
        @(posedge clk_core);
        if (taken_at < 0 && verdict_count[p] != verdicts)
          taken_at = int'(txi_accepted_total - accepted);
      end
      txi_on = 1'b0;
      txi_budget = -1;
      last_flit = txi_last_accept[p];
      deadline = $realtime + 2.0e6;
      while (dut_null_verdicts[p] == nulls && $realtime < deadline)
        @(posedge clk_core);
      if (dut_null_verdicts[p] == nulls) begin
        fail($sformatf("port %0d quiet: no null codeword carried the verdict", p));
        break;
      end
      wait_cycles = null_verdict_offer[p] - last_flit;
      timed = taken_at >= 3 && taken_at <= 8;
      if (!timed) begin
        note($sformatf("port %0d quiet: verdict came with %0d flits of the group taken, trying again", p, taken_at));
        delay = delay + 2 * (taken_at - 5);
      end else if (wait_cycles < 17 || wait_cycles > 24 + 10) begin
        fail($sformatf("port %0d quiet: null codeword with the verdict offered %0d cycles after the last flit was taken, the port waits 17 to 24 cycles",
                       p, wait_cycles));
      end else begin
        note($sformatf("port %0d quiet: null codeword with the verdict offered %0d cycles after the last flit",
                       p, wait_cycles));
      end
      settle_port(p, "quiet verdict");
    end
    if (!timed)
      fail($sformatf("port %0d quiet: the verdict never arrived while the group filled", p));
  endtask

  // Offer flits continuously and return the accepted share of cycles in percent
  task automatic measure_tx_rate(string label, output real percent);
    longint accepted;
    longint cycles;
    traffic_all(1000);
    wait_ns(1500.0);
    accepted = txi_accepted_total;
    cycles = core_cycle;
    run_for(4.0, label);
    percent = 100.0 * real'(txi_accepted_total - accepted) / real'(core_cycle - cycles);
    note($sformatf("%s: %.1f%% of cycles accepted a flit", label, percent));
    drain(20.0);
  endtask

  // With its acks held back, a port takes exactly its share plus the input register
  task automatic window_fill(int p);
    longint accepted;
    int low;
    realtime deadline;
    mute_verdicts[p] = 1'b1;
    accepted = txi_accepted_total;
    txi_ports = 16'(1) << p;
    txi_permille = 1000;
    txi_on = 1'b1;
    low = 0;
    deadline = $realtime + 4.0e6;
    while (low < 400 && $realtime < deadline) begin
      @(posedge clk_core);
      low = (txi_ready === 1'b1) ? 0 : low + 1;
    end
    txi_on = 1'b0;
    if (txi_accepted_total - accepted != longint'(share_size(port_enable) + 1))
      fail($sformatf("port %0d took %0d flits without acks, expected %0d", p, txi_accepted_total - accepted,
                     share_size(port_enable) + 1));
    else
      note($sformatf("port %0d took %0d flits without acks", p, txi_accepted_total - accepted));
    mute_verdicts[p] = 1'b0;
    drain(10.0);
  endtask

  task automatic run_tx_rate();
    real rate16;
    real rate4;
    start_up();
    measure_tx_rate("16 ports", rate16);
    window_fill(3);
    check_counters("16 ports");
    reg_write(A_PORT_ENABLE, 32'h0000_1111);
    port_enable_written = 16'h1111;
    core_reset_pulse(100.0, 1'b0);
    link_up(8.0);
    measure_tx_rate("4 ports", rate4);
    window_fill(4);
    final_checks();
    $display("FIGURE tx_rate_4_ports_pct %.1f", rate4);
    $display("FIGURE tx_rate_16_ports_pct %.1f", rate16);
  endtask

  task automatic run_backpressure();
    int naks;
    int verdicts;
    longint accepted;
    start_up();
    tdm = 1'b1;
    background_errors = 8;
    crc_allowance = 100000;
    traffic_all(300);
    run_for(2.0, "free flow");

    note("rxf_ready held low");
    naks = rxa_naks;
    verdicts = 0;
    for (int p = 0; p < nports; p++)
      verdicts -= verdict_count[p];
    accepted = txi_accepted_total;
    rxf_mode = 2;
    run_for(3.0, "rxf_ready low");
    rxf_mode = 0;
    for (int p = 0; p < nports; p++)
      verdicts += verdict_count[p];
    if (rxa_naks - naks < 8)
      fail($sformatf("only %0d naks while rxf_ready was low", rxa_naks - naks));
    if (verdicts < 32)
      fail($sformatf("only %0d verdicts while rxf_ready was low", verdicts));
    if (txi_accepted_total - accepted < 200)
      fail($sformatf("only %0d transmit flits accepted while rxf_ready was low", txi_accepted_total - accepted));
    note($sformatf("rxf_ready low: %0d verdicts, %0d naks, %0d transmit flits accepted", verdicts,
                   rxa_naks - naks, txi_accepted_total - accepted));
    run_for(2.0, "recovery");

    rxf_mode = 1;
    rxf_low_permille = 700;
    run_for(2.0, "rxf_ready mostly low");
    rxf_mode = 0;
    drain(25.0);
    final_checks();
  endtask

  task automatic run_resets();
    logic [31:0] status;
    start_up();
    background_errors = 4;
    traffic_all(300);
    run_for(2.0, "traffic");

    // PCS reset alone
    @(posedge clk_pcs);
    #(pcs_period * 0.37);
    rst_pcs_n = 1'b0;
    reset_event_time = $realtime;
    unsettle_counts(4.0e6);
    note("rst_pcs_n asserted");
    wait_ns(100.0);
    reg_read(A_STATUS, status);
    if (status[9] !== 1'b0 || status[8] !== 1'b1)
      fail($sformatf("STATUS 0x%08h during the PCS reset", status));
    wait_ns(100.0);
    rst_pcs_n = 1'b1;
    reset_event_time = $realtime;
    note("rst_pcs_n released");
    run_for(3.0, "after PCS reset");
    reg_expect(A_STATUS, STATUS_IDLE, "status after PCS reset");

    // Lost codewords count as dropped, never as failed checks
    check_counters("after PCS reset");

    // Register reset alone, with a read in its first cycle
    set_retry_timeout(3000);
    set_group_wait(400);
    @(posedge clk_cfg);
    #(cfg_period * 0.6);
    rst_cfg_n = 1'b0;
    note("rst_cfg_n asserted");
    wait_ns(100.0);
    @(posedge clk_cfg);
    #(cfg_period / 4.0);
    rst_cfg_n = 1'b1;
    note("rst_cfg_n released");
    cfg_phase_time = $realtime;
    cfg_limit = 26;
    reg_expect(A_GROUP_WAIT, 32'd512, "first read after register reset");
    cfg_limit = 17;
    note_group_wait(512);
    retry_timeout = 4096;
    reg_expect(A_RETRY_TIMEOUT, 32'd4096, "after register reset");
    reg_expect(A_PORT_ENABLE, 32'h0000_FFFF, "after register reset");
    reg_expect(A_CONTROL, 32'h0, "after register reset");
    run_for(2.0, "after register reset");

    // Core reset alone, in mid-traffic
    core_reset_pulse(150.0, 1'b1);
    reg_read(A_STATUS, status);
    link_up(10.0);
    run_for(3.0, "after core reset");

    // Core reset released while clk_pcs is stopped
    note("clk_pcs stopped");
    pcs_hold = 1'b1;
    wait_ns(50.0);
    core_reset_pulse(100.0, 1'b1);
    wait_ns(1000.0);
    reg_read(A_STATUS, status);
    if (status[8] !== 1'b1)
      fail($sformatf("STATUS 0x%08h: core side not out of reset", status));
    pcs_hold = 1'b0;
    note("clk_pcs running again");
    link_up(10.0);
    run_for(3.0, "after restart");
    drain(25.0);
    final_checks();
  endtask

  // Wait until a port has no traffic left in either direction
  task automatic settle_port(int p, string label);
    realtime deadline;
    deadline = $realtime + 10.0e6;
    while (!port_quiet(p) && $realtime < deadline)
      wait_ns(20.0);
    if (!port_quiet(p))
      fail($sformatf("port %0d %s: traffic did not drain", p, label));
  endtask

  task automatic port_exchange(int p, real us, string label);
    gen_credit[p] = -1;
    txi_ports = 16'(1) << p;
    txi_permille = 300;
    txi_on = 1'b1;
    run_for(us, label);
    txi_on = 1'b0;
    gen_credit[p] = 0;
    settle_port(p, label);
  endtask

  task automatic case_duplicate_reply(int p);
    int verdicts;
    int replies;
    int expected;
    realtime deadline;
    note($sformatf("duplicate reply: a late reply reaches port %0d while it runs", p));
    port_exchange(p, 0.5, "before the late reply");
    verdicts = link_verdicts[p];
    replies = peer_replies_ended[p];
    expected = (dut_expected(p) - 1) & 255;
    peer_inject_reply[p] = 1'b1;
    deadline = $realtime + 4.0e6;
    while (link_verdicts[p] == verdicts && $realtime < deadline)
      wait_ns(20.0);
    if (peer_replies_ended[p] == replies)
      fail($sformatf("port %0d duplicate reply: the late reply was never sent", p));
    else if (link_verdicts[p] == verdicts)
      fail($sformatf("port %0d duplicate reply: no verdict in the port's link words for 4 us, it owes ack %0d", p,
                     expected));
    else if (link_verdict_kind[p] != 1 || link_verdict_seq[p] != expected)
      fail($sformatf("port %0d duplicate reply: link word carries %0d/%0d, expected ack %0d (E - 1)", p,
                     link_verdict_kind[p], link_verdict_seq[p], expected));
    else
      note($sformatf("port %0d duplicate reply: the port keeps its numbers and acks %0d", p, expected));
    port_exchange(p, 0.5, "after the late reply");
  endtask

  task automatic case_repeated_request(int p);
    int replies;
    int requests;
    realtime deadline;
    note($sformatf("repeated request: the peer of port %0d restarts and the port holds its data", p));
    port_exchange(p, 0.5, "before the peer's reset");
    replies = dut_replies[p];
    peer_restart(p, 3 * group_wait + 200);
    deadline = $realtime + 4.0e6;
    while (dut_replies[p] == replies && $realtime < deadline)
      wait_ns(20.0);
    if (dut_replies[p] == replies) begin
      fail($sformatf("port %0d repeated request: no reply to the peer's request", p));
      return;
    end
    requests = peer_requests_ended[p];

    // Offer flits that the answered port must hold
    txi_early[p] = 1'b1;
    txi_ports = 16'(1) << p;
    txi_permille = 300;
    txi_on = 1'b1;
    deadline = $realtime + 8.0e6;
    while (link_state[p] != LINK_RUNNING && $realtime < deadline)
      wait_ns(20.0);
    if (link_state[p] != LINK_RUNNING)
      fail($sformatf("port %0d repeated request: the peer never resumed", p));
    if (peer_requests_ended[p] == requests)
      fail($sformatf("port %0d repeated request: no further request reached the answered port", p));
    if (dut_replies[p] - replies < 2)
      fail($sformatf("port %0d repeated request: %0d replies, the answered port answers every request", p,
                     dut_replies[p] - replies));
    gen_credit[p] = -1;
    run_for(1.0, "after the peer's restart");
    txi_on = 1'b0;
    txi_early[p] = 1'b0;
    gen_credit[p] = 0;
    settle_port(p, "repeated request");
    if (prx_expect[p] == 0 || drx_next[p] == 0)
      fail($sformatf("port %0d repeated request: %0d flits sent and %0d received after the peer's restart", p,
                     prx_expect[p], drx_next[p]));
    note($sformatf("port %0d repeated request: %0d replies, %0d requests after the first, then %0d flits each way",
                   p, dut_replies[p] - replies, peer_requests_ended[p] - requests, prx_expect[p]));
  endtask

  task automatic case_back_to_back(int p);
    int first;
    int verdicts;
    int naks;
    int pairs;
    realtime deadline;
    note($sformatf("back-to-back codewords on port %0d", p));
    settle_port(p, "before back-to-back codewords");
    first = drx_next[p];
    verdicts = verdict_count[p];
    naks = rxa_naks;
    pairs = back_to_back[p];
    gen_credit[p] = 60;
    deadline = $realtime + 6.0e6;
    while (drx_next[p] - first < 60 && $realtime < deadline)
      wait_ns(20.0);
    repeat (100) @(posedge clk_core);
    if (back_to_back[p] - pairs < 4)
      fail($sformatf("port %0d back to back: only %0d of 5 codewords followed the last without a gap", p,
                     back_to_back[p] - pairs));
    if (drx_next[p] - first != 60)
      fail($sformatf("port %0d back to back: %0d of 60 flits delivered", p, drx_next[p] - first));
    if (verdict_count[p] - verdicts != 6)
      fail($sformatf("port %0d back to back: %0d verdicts for 6 codewords", p, verdict_count[p] - verdicts));
    if (rxa_naks != naks)
      fail($sformatf("port %0d back to back: %0d naks, each codeword starts at E and is acked", p, rxa_naks - naks));
    if (rxa_last_kind[p] != 1 || rxa_last_seq[p] != ((first + 59) & 255))
      fail($sformatf("port %0d back to back: last verdict %0d/%0d, expected ack %0d", p, rxa_last_kind[p],
                     rxa_last_seq[p], (first + 59) & 255));
    settle_port(p, "back to back");
    note($sformatf("port %0d back to back: %0d flits and %0d acks", p, drx_next[p] - first,
                   verdict_count[p] - verdicts));
  endtask

  task automatic case_open_group_replay(int p);
    int next;
    int groups;
    int nak;
    realtime deadline;
    note($sformatf("replay inside an open group on port %0d", p));
    set_retry_timeout(8000);
    set_group_wait(3000);
    settle_port(p, "before the open group");
    next = cont_number[p];
    groups = groups_done[p];

    // Three flits open a group, then the peer naks the second
    txi_budget = 3;
    txi_ports = 16'(1) << p;
    txi_permille = 1000;
    txi_on = 1'b1;
    deadline = $realtime + 2.0e6;
    while (!(grp_open[p] && grp_count[p] == 3) && $realtime < deadline)
      @(posedge clk_core);
    txi_on = 1'b0;
    if (!(grp_open[p] && grp_count[p] == 3)) begin
      fail($sformatf("port %0d open group: no open group with three flits", p));
    end else begin
      if (grp_link[p][7:0] != 8'(next))
        fail($sformatf("port %0d open group: first_seq %0d, expected %0d", p, grp_link[p][7:0], next));
      nak = (next + 1) & 255;
      peer_cut[p] = prx_expect[p] + 1;
      owe(p, 2'd2, prx_expect[p] + 1, prx_expect[p] + 1);
      deadline = $realtime + 3.0e6;
      while (groups_done[p] == groups && $realtime < deadline)
        @(posedge clk_core);
      if (groups_done[p] == groups)
        fail($sformatf("port %0d open group: the group was never closed", p));
      else if (done_data[p] != 3 || done_end[p] - done_start[p] >= 2000)
        fail($sformatf("port %0d open group: closed with %0d data flits %0d cycles after it opened, expected 3 data and 7 null flits well before GROUP_WAIT (3000)",
                       p, done_data[p], done_end[p] - done_start[p]));
      deadline = $realtime + 5.0e6;
      while (groups_done[p] < groups + 2 && $realtime < deadline)
        @(posedge clk_core);
      if (groups_done[p] < groups + 2)
        fail($sformatf("port %0d open group: no group after the nak", p));
      else if (done_first[p] != nak || done_data[p] != 2)
        fail($sformatf("port %0d open group: next group starts at %0d with %0d data flits, expected %0d with 2", p,
                       done_first[p], done_data[p], nak));
      else
        note($sformatf("port %0d open group: closed with 7 null flits, replay group starts at %0d", p, nak));
    end
    txi_budget = -1;
    peer_cut[p] = -1;
    settle_port(p, "open group");
    set_group_wait(512);
    set_retry_timeout(4096);
  endtask

  task automatic case_stale_reply(int p);
    int replies;
    realtime deadline;
    note($sformatf("stale reply: port %0d is reset again while a reply is on its way", p));
    port_exchange(p, 0.5, "before the second reset");
    replies = peer_replies_ended[p];
    core_reset_pulse(100.0, 1'b0);
    peer_inject_reply[p] = 1'b1;
    peer_deaf_until[p] = dut_release_time + real'(retry_timeout + 2 * group_wait) * core_period;
    deadline = $realtime + 1.0e6;
    while (peer_replies_ended[p] == replies && $realtime < deadline)
      wait_ns(10.0);
    if (peer_replies_ended[p] == replies || peer_reply_in_time[p])
      fail($sformatf("port %0d stale reply: no reply ended inside the quiet time", p));
    link_up(12.0);
    if (dut_resume_time[p] < peer_deaf_until[p])
      fail($sformatf("port %0d stale reply: resumed before the peer answered any request after the reset", p));
    port_exchange(p, 0.5, "after the stale reply");
  endtask

  task automatic case_stale_request(int p);
    int replies;
    int requests;
    realtime deadline;
    note($sformatf("stale request: port %0d answers, is reset, and a late request arrives", p));
    settle_port(p, "before the stale request");
    replies = dut_replies[p];
    peer_hold_replies[p] = 1'b1;
    peer_restart(p, 0);
    deadline = $realtime + 4.0e6;
    while (dut_replies[p] == replies && $realtime < deadline)
      wait_ns(10.0);
    if (dut_replies[p] == replies)
      fail($sformatf("port %0d stale request: no reply to the peer's request", p));
    core_reset_pulse(100.0, 1'b0);

    // The peer repeats its request at once, then takes the reply sent before the reset
    requests = peer_requests_ended[p];
    peer_request_due[p] = $realtime;
    deadline = $realtime + 2.0e6;
    while (peer_requests_ended[p] == requests && $realtime < deadline)
      wait_ns(10.0);
    if (peer_requests_ended[p] == requests ||
        $realtime > dut_release_time + real'(retry_timeout - REPLY_MARGIN) * core_period)
      fail($sformatf("port %0d stale request: no request ended inside the quiet time", p));
    peer_hold_replies[p] = 1'b0;
    peer_take_reply(p);
    link_up(12.0);
    port_exchange(p, 0.5, "after the stale request");
  endtask

  task automatic case_mutual_restart(int p);
    realtime deadline;
    note($sformatf("mutual restart: both ends of port %0d restart", p));
    settle_port(p, "before the mutual restart");
    peer_hold_replies[p] = 1'b1;
    peer_restart(p, retry_timeout + group_wait + 300);
    core_reset_pulse(100.0, 1'b0);
    deadline = $realtime + 12.0e6;
    while (!dut_resumed[p] && $realtime < deadline)
      wait_ns(10.0);
    if (!dut_resumed[p])
      fail($sformatf("port %0d mutual restart: the port never resumed", p));

    // Data offered now must wait for the peer's first codeword
    txi_early[p] = 1'b1;
    txi_ports = 16'(1) << p;
    txi_permille = 300;
    txi_on = 1'b1;
    deadline = $realtime + 3.0e6;
    while (requests_after_resume[p] == 0 && $realtime < deadline)
      wait_ns(10.0);
    if (requests_after_resume[p] == 0)
      fail($sformatf("port %0d mutual restart: no request reached the port after it resumed", p));
    if (dut_replies_restarting[p] == 0)
      fail($sformatf("port %0d mutual restart: the port answered no request while it restarted", p));
    peer_hold_replies[p] = 1'b0;
    link_up(12.0);
    gen_credit[p] = -1;
    run_for(1.0, "after the mutual restart");
    txi_on = 1'b0;
    txi_early[p] = 1'b0;
    gen_credit[p] = 0;
    settle_port(p, "mutual restart");
    if (prx_expect[p] == 0 || drx_next[p] == 0)
      fail($sformatf("port %0d mutual restart: %0d flits sent and %0d received after the restart", p,
                     prx_expect[p], drx_next[p]));
    note($sformatf("port %0d mutual restart: %0d requests after the resume, then %0d flits each way", p,
                   requests_after_resume[p], prx_expect[p]));
  endtask

  // The peer loses every port's first group, so each port must replay on its own timer
  task automatic case_retry_all();
    int start_replays [PORTS];
    int missing;
    realtime deadline;
    note("retry time-out on every port");
    set_retry_timeout(1500);
    for (int p = 0; p < nports; p++) begin
      start_replays[p] = port_replays[p];
      rx_lose[p] = 1;
    end
    txi_budget = 8 * nports;
    txi_ports = 16'hFFFF;
    txi_permille = 1000;
    txi_on = 1'b1;
    deadline = $realtime + real'(3 * retry_timeout) * core_period;
    do begin
      wait_ns(50.0);
      missing = 0;
      for (int p = 0; p < nports; p++)
        if (port_replays[p] == start_replays[p])
          missing++;
    end while (missing > 0 && $realtime < deadline);
    txi_on = 1'b0;
    txi_budget = -1;
    for (int p = 0; p < nports; p++) begin
      if (port_replays[p] == start_replays[p])
        fail($sformatf("port %0d: no replay within %0d cycles of a lost group, RETRY_TIMEOUT is %0d", p,
                       3 * retry_timeout, retry_timeout));
      rx_lose[p] = 0;
    end
    for (int p = 0; p < nports; p++)
      settle_port(p, "retry time-out");
    set_retry_timeout(4096);
    note("every port replayed its lost group");
  endtask

  // A reply reaches a port that owes a nak while its group waits for GROUP_WAIT
  task automatic case_owed_reply(int p);
    int groups;
    int replies;
    int nak;
    longint opened;
    longint closed;
    realtime deadline;
    note($sformatf("owed verdict: a reply reaches port %0d while it owes a nak", p));
    set_group_wait(1500);
    settle_port(p, "before the owed verdict");
    groups = groups_done[p];
    replies = peer_replies_ended[p];
    nak = (drx_next[p] + 4) & 255;

    // Three flits open a group that only GROUP_WAIT may close
    txi_budget = 3;
    txi_ports = 16'(1) << p;
    txi_permille = 1000;
    txi_on = 1'b1;
    deadline = $realtime + 2.0e6;
    while (!(grp_open[p] && grp_count[p] == 3) && $realtime < deadline)
      @(posedge clk_core);
    txi_on = 1'b0;
    txi_budget = -1;
    opened = grp_start[p];

    // A failed check in flit 4 owes nak, and a reply follows at once
    fault_crc_flit[p] = 4;
    fault_crc_expect[p] = 1;
    gen_credit[p] = 10;
    deadline = $realtime + 1.0e6;
    while (!cw_active[p] && $realtime < deadline)
      @(posedge clk_core);
    peer_inject_reply[p] = 1'b1;

    // The open group closes on GROUP_WAIT, and the next link word still carries the nak
    deadline = $realtime + 4.0e6;
    while (groups_done[p] == groups && $realtime < deadline)
      @(posedge clk_core);
    if (groups_done[p] == groups) begin
      fail($sformatf("port %0d owed verdict: the open group was never closed", p));
    end else begin
      closed = done_end[p] - opened;
      if (done_data[p] != 3 || closed < longint'(group_wait))
        fail($sformatf("port %0d owed verdict: group closed with %0d data flits %0d cycles after it opened, GROUP_WAIT is %0d",
                       p, done_data[p], closed, group_wait));
      if (peer_replies_ended[p] == replies || rxa_last_kind[p] != 2)
        fail($sformatf("port %0d owed verdict: the nak and the reply did not both arrive while the group was open", p));
    end
    deadline = $realtime + 2.0e6;
    while (groups_done[p] < groups + 2 && $realtime < deadline)
      @(posedge clk_core);
    if (groups_done[p] < groups + 2)
      fail($sformatf("port %0d owed verdict: no group after the open one", p));
    else if (done_link[p][9:8] != 2'd2 || done_link[p][17:10] != 8'(nak))
      fail($sformatf("port %0d owed verdict: next link word carries %0d/%0d, the port owed nak %0d before the reply",
                     p, done_link[p][9:8], done_link[p][17:10], nak));
    else
      note($sformatf("port %0d owed verdict: group closed after %0d cycles, nak %0d kept over the reply", p,
                     closed, nak));
    settle_port(p, "owed verdict");
    set_group_wait(512);
  endtask

  task automatic run_restart();
    start_up();
    case_retry_all();
    case_owed_reply(7);
    case_duplicate_reply(2);
    case_repeated_request(5);
    case_back_to_back(0);
    case_back_to_back(13);
    case_open_group_replay(6);
    case_stale_reply(10);
    case_stale_request(12);
    case_mutual_restart(14);
    traffic_all(200);
    run_for(1.0, "all ports");
    drain(20.0);
    final_checks();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] last;
    logic [7:0] unused [8];
    resets_together = 1'b1;
    start_up();
    scan_running = 1'b1;

    // Read-write registers
    reg_write(A_PORT_ENABLE, 32'h0000_A5A5);
    reg_expect(A_PORT_ENABLE, 32'h0000_A5A5, "PORT_ENABLE");
    reg_write(A_PORT_ENABLE, 32'h0000_FFFF);
    reg_expect(A_PORT_ENABLE, 32'h0000_FFFF, "PORT_ENABLE");
    set_retry_timeout(32'h1234);
    reg_expect(A_RETRY_TIMEOUT, 32'h0000_1234, "RETRY_TIMEOUT");
    set_group_wait(32'h0123);
    reg_expect(A_GROUP_WAIT, 32'h0000_0123, "GROUP_WAIT");
    set_group_wait(512);
    set_retry_timeout(4096);
    reg_expect(A_GROUP_WAIT, 32'd512, "GROUP_WAIT");
    reg_expect(A_RETRY_TIMEOUT, 32'd4096, "RETRY_TIMEOUT");
    switch_rate(1'b1);
    switch_rate(1'b0);

    // Read-only and unused addresses
    for (int k = 0; k < 12; k++) begin
      logic [7:0] address;
      address = (k < 2) ? ((k == 0) ? A_ID : A_STATUS) : A_CORRECTED + 8'(4 * (k - 2));
      if (k >= 8)
        continue;
      reg_read(address, last);
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, last, "read-only register after a write");
    end
    unused[0] = 8'h18;
    unused[1] = 8'h1C;
    unused[2] = 8'h38;
    unused[3] = 8'h3C;
    unused[4] = 8'h40;
    unused[5] = 8'h7C;
    unused[6] = 8'h80;
    unused[7] = 8'hFC;
    for (int k = 0; k < 8; k++) begin
      reg_expect(unused[k], 32'h0, "unused address");
      reg_write(unused[k], 32'hFFFF_FFFF);
      reg_expect(unused[k], 32'h0, "unused address after a write");
    end
    reg_expect(A_ID, ID_VALUE, "ID after writes");
    reg_expect(A_CONTROL, 32'h0, "CONTROL after writes");
    note("register access checks done");

    // Counters against the scoreboard, read while they count
    background_errors = 15;
    background_uncorrectable = 40;
    traffic_all(300);
    last = 0;
    for (int i = 0; i < 12; i++) begin
      wait_ns(500.0);
      reg_read(A_CORRECTED, value);
      if (value < last || value > 32'(count_maybe[C_CORRECTED]))
        fail($sformatf("CORRECTED reads %0d while counting, last %0d, at most %0d", value, last,
                       count_maybe[C_CORRECTED]));
      last = value;
    end
    report_progress("counters");
    drain(20.0);
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  realtime watchdog_limit = 150.0e6;

  always @(posedge clk_core) begin : txi_stall_watch
    if (txi_valid && txi_ready !== 1'b1 && rst_core_n === 1'b1 && port_up(int'(txi_port))) begin
      txi_stall_run++;
      if (txi_stall_run > txi_max_stall)
        txi_max_stall = txi_stall_run;
    end else begin
      txi_stall_run = 0;
    end
  end

  initial begin : watchdog
    wait (clocks_ready);
    while ($realtime < watchdog_limit)
      #(1.0e6);
    if (!finished) begin
      fail($sformatf("watchdog: %s still running after %.0f us", test_name, watchdog_limit / 1.0e6));
      finished = 1'b1;
      $display("BENCH FAIL (watchdog)");
      $fatal(1, "bench failed");
    end
  end

  function automatic void self_test();
    scratch_clear();
    for (int i = 0; i < 514; i++)
      scratch[i] = symbol_t'($urandom_range(1023, 0));
    scratch_encode();
    if (scratch_syndrome_faults() != 0)
      fail("bench encoder: codeword syndromes are not zero");
    scratch[77] = scratch[77] ^ 10'h155;
    if (scratch_syndrome_faults() == 0)
      fail("bench encoder: an error leaves the syndromes at zero");
    if (flit_crc('0) != 16'hC9DB)
      fail("bench CRC: zero flit does not give 0xC9DB");
  endfunction

  initial begin : main
    real period_ns;
    for (int p = 0; p < nports; p++) begin
      ptx_base[p] = 0;
      ptx_resend[p] = 0;
      ptx_progress[p] = 0;
      ptx_nak_time[p] = 0;
      ptx_nak_number[p] = -1;
      gen_credit[p] = 0;
      prx_expect[p] = 0;
      owe_valid[p] = 1'b0;
      owe_kind[p] = 2'd0;
      owe_seq[p] = 8'd0;
      owe_count[p] = 0;
      link_state[p] = LINK_RUNNING;
      peer_answered[p] = 1'b0;
      peer_owe_reply[p] = 1'b0;
      peer_inject_reply[p] = 1'b0;
      peer_hold_replies[p] = 1'b0;
      peer_reply_due[p] = 0;
      peer_request_due[p] = 0;
      peer_quiet_until[p] = 0;
      peer_deaf_until[p] = 0;
      peer_cut[p] = -1;
      peer_requests_ended[p] = 0;
      peer_replies_ended[p] = 0;
      dut_restarting[p] = 1'b1;
      dut_answered[p] = 1'b0;
      dut_may_reply[p] = 1'b0;
      dut_resumed[p] = 1'b0;
      dut_resume_time[p] = 0;
      dut_replies[p] = 0;
      dut_replies_restarting[p] = 0;
      dut_reply_cycle[p] = 0;
      dut_reply_stalls[p] = 0;
      dut_reply_late[p] = 1'b0;
      peer_spoke_since_request[p] = 1'b0;
      peer_reply_in_time[p] = 1'b0;
      spare_low[p].push_back(0);
      dut_e[p] = 0;
      requests_after_resume[p] = 0;
      reply_verdict_due[p] = 1'b0;
      reply_due_cycle[p] = 0;
      reply_due_stalls[p] = 0;
      link_verdicts[p] = 0;
      link_verdict_kind[p] = 0;
      link_verdict_seq[p] = 0;
      cw_end_cycle[p] = -10;
      back_to_back[p] = 0;
      pause_at[p] = -1;
      pause_length[p] = 0;
      resume_cycle[p] = 0;
      lat_last[p] = -1;
      lat_last_parity[p] = 0;
      lat_seen[p] = 0;
      groups_done[p] = 0;
      done_data[p] = 0;
      done_first[p] = 0;
      done_start[p] = 0;
      done_end[p] = 0;
      mute_verdicts[p] = 1'b0;
      rx_lose[p] = 0;
      rx_lose_in_replay[p] = 1'b0;
      rx_loss_excuse[p] = 1'b0;
      dut_null_verdicts[p] = 0;
      null_codewords[p] = 0;
      verdict_slack[p] = 0;
      null_verdict_offer[p] = 0;
      txi_last_accept[p] = 0;
      fault_errors[p] = -1;
      fault_zone[p] = 0;
      fault_crc_flit[p] = -1;
      fault_seq_shift[p] = 0;
      fault_rewind[p] = 0;
      fault_crc_expect[p] = 0;
      fault_cut[p] = 0;
      fault_cut_request[p] = 1'b0;
      cw_cut_at[p] = 0;
      port_replays[p] = 0;
      done_link[p] = '0;
      lossy_until[p] = 0;
      cw_active[p] = 1'b0;
      cw_pos[p] = 0;
      cw_first_number[p] = -1;
      cw_data_count[p] = 0;
      cw_kind[p] = END_PLAIN;
      start_cycle[p] = 0;
      accepted_count[p] = 0;
      acked_count[p] = 0;
      cont_number[p] = 0;
      cont_valid[p] = 1'b0;
      replay_running[p] = 1'b0;
      replay_target[p] = 0;
      last_group_short[p] = 1'b0;
      drx_next[p] = 0;
      drx_blocked[p] = 1'b0;
      verdict_seen[p] = 1'b0;
      verdict_e[p] = 0;
      verdict_count[p] = 0;
      port_naks[p] = 0;
      verdicts_expected[p] = 0;
      rxa_last_kind[p] = 0;
      rxa_last_seq[p] = 0;
      grp_open[p] = 1'b0;
      grp_count[p] = 0;
      grp_link[p] = '0;
      grp_start[p] = 0;
      grp_offer[p] = 0;
      closed_early[p] = 1'b0;
      disturbed_cycle[p] = -100000;
      grp_wait[p] = 512;
      short_cycles[p] = 0;
      grp_stall_base[p] = 0;
      grp_late_reported[p] = 1'b0;
      for (int n = 0; n < 256; n++)
        dtx_history_valid[p][n] = 1'b0;
    end
    for (int s = 0; s < 4; s++)
      slot_last[s] = 0;
    for (int k = 0; k < 4; k++) begin
      count_sure[k] = 0;
      count_maybe[k] = 0;
    end

    gf_setup();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period = period_ns * 1000.0;
    self_test();

    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "mode_b":       run_mode_b();
      "rate_switch":  run_rate_switch();
      "errors":       run_errors();
      "replay":       run_replay();
      "oneway":       run_oneway();
      "tx_rate":      run_tx_rate();
      "backpressure": run_backpressure();
      "resets":       run_resets();
      "restart":      run_restart();
      "registers":    run_registers();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
