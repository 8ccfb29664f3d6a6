module alnus_agg_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import alnus_agg_model_pkg::*;

  localparam int CONTEXTS = 32;
  localparam int HALF_LINES = 256 / CONTEXTS;
  localparam longint NEVER = 64'h0100_0000_0000_0000;
  localparam int LAG = 6;
  localparam int MAX_ERRORS = 5;

  localparam int CHECK_AUTO = 0;
  localparam int CHECK_NONE = 1;
  localparam int CHECK_VALUE = 2;

  localparam int GEN_OFF = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_EVEN = 3;
  localparam int GEN_ONE = 4;
  localparam int GEN_HOT = 5;
  localparam int GEN_MIX = 6;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  wire ctl_phase;
  logic clk_scan = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic [511:0] frag_in_tdata = '0;
  logic frag_in_tvalid = 1'b0;
  wire frag_in_tready;
  logic frag_in_tlast = 1'b0;
  logic [9:0] frag_in_tuser = '0;

  wire [511:0] msg_out_tdata;
  wire msg_out_tvalid;
  logic msg_out_tready = 1'b0;
  wire msg_out_tlast;
  wire [5:0] msg_out_tuser;

  logic [511:0] msg_in_tdata = '0;
  logic msg_in_tvalid = 1'b0;
  wire msg_in_tready;
  logic msg_in_tlast = 1'b0;
  logic [5:0] msg_in_tuser = '0;

  wire [511:0] rank_out_tdata;
  wire rank_out_tvalid;
  logic rank_out_tready = 1'b0;
  wire rank_out_tlast;
  wire [16:0] rank_out_tuser;

  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  wire axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  wire axil_wready;
  wire [1:0] axil_bresp;
  wire axil_bvalid;
  logic axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire axil_rvalid;
  logic axil_rready = 1'b0;

  alnus_agg dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_ctl_n(rst_ctl_n),
    .ctl_phase(ctl_phase),
    .clk_scan(clk_scan),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .frag_in_tdata(frag_in_tdata),
    .frag_in_tvalid(frag_in_tvalid),
    .frag_in_tready(frag_in_tready),
    .frag_in_tlast(frag_in_tlast),
    .frag_in_tuser(frag_in_tuser),
    .msg_out_tdata(msg_out_tdata),
    .msg_out_tvalid(msg_out_tvalid),
    .msg_out_tready(msg_out_tready),
    .msg_out_tlast(msg_out_tlast),
    .msg_out_tuser(msg_out_tuser),
    .msg_in_tdata(msg_in_tdata),
    .msg_in_tvalid(msg_in_tvalid),
    .msg_in_tready(msg_in_tready),
    .msg_in_tlast(msg_in_tlast),
    .msg_in_tuser(msg_in_tuser),
    .rank_out_tdata(rank_out_tdata),
    .rank_out_tvalid(rank_out_tvalid),
    .rank_out_tready(rank_out_tready),
    .rank_out_tlast(rank_out_tlast),
    .rank_out_tuser(rank_out_tuser),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready)
  );

  typedef struct {
    line_t data;
    logic [9:0] user;
    logic last;
    int gap;
    int tag;
  } frag_line_t;

  typedef struct {
    line_t data;
    logic [5:0] user;
    logic last;
    int gap;
  } rx_line_t;

  real period_ns = 0.941;

  class axi_request;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_delay;
    int data_delay;
    int ready_delay;
    int check;
    logic [31:0] expect_data;
    bit done;
    bit aborted;
    bit accepted;
    logic [1:0] resp;
    logic [31:0] rdata;
    longint accept_edge;
    longint response_edge;
    longint bound_edge;
    logic [1:0] expect_resp;
    int unsigned low;
    int unsigned high;
    int mode;
    int overlap;
    longint address_edge;
    longint data_edge;
    bit performed;

    function new(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      this.write = write;
      this.address = address;
      this.data = data;
      this.strobe = strobe;
      address_delay = 0;
      data_delay = 0;
      ready_delay = 0;
      check = CHECK_AUTO;
      expect_data = '0;
      done = 0;
      aborted = 0;
      accepted = 0;
      resp = '0;
      rdata = '0;
      accept_edge = 0;
      response_edge = 0;
      bound_edge = NEVER;
      expect_resp = '0;
      low = 0;
      high = 0;
      mode = CHECK_NONE;
      overlap = 0;
      address_edge = 0;
      data_edge = 0;
      performed = 0;
    endfunction
  endclass

  class alnus_agg_bench;
    // Inputs as driven. The module copies them to the ports, because Verilator does not propagate writes made
    // in class methods into the design's combinational logic.
    logic rst_core_n = 1'b0;
    logic rst_ctl_n = 1'b0;
    logic [511:0] frag_in_tdata = '0;
    logic frag_in_tvalid = 1'b0;
    logic frag_in_tlast = 1'b0;
    logic [9:0] frag_in_tuser = '0;
    logic msg_out_tready = 1'b0;
    logic [511:0] msg_in_tdata = '0;
    logic msg_in_tvalid = 1'b0;
    logic msg_in_tlast = 1'b0;
    logic [5:0] msg_in_tuser = '0;
    logic rank_out_tready = 1'b0;
    logic [11:0] axil_awaddr = '0;
    logic axil_awvalid = 1'b0;
    logic [31:0] axil_wdata = '0;
    logic [3:0] axil_wstrb = '0;
    logic axil_wvalid = 1'b0;
    logic axil_bready = 1'b0;
    logic [11:0] axil_araddr = '0;
    logic axil_arvalid = 1'b0;
    logic axil_rready = 1'b0;
    logic scan_mode = 1'b0;

    // clk_scan pulses requested from the module, with ctl_phase read before each rise
    int scan_pulses = 0;
    logic scan_phase[16];

    alnus_agg_model model;

    // time base
    longint cycle = 0;
    longint now = 1;
    int errors = 0;
    int seed = 1;
    string test_name = "workload";
    longint cycle_limit = 60000;
    bit started = 0;

    // driven reset pins, 1 = released
    bit core_request = 1'b0;
    bit ctl_request = 1'b0;
    longint core_fall = 0;
    longint core_rise = NEVER;
    longint ctl_fall = 0;
    longint ctl_rise = NEVER;
    bit ctl_combined = 1'b1;
    longint core_model_reset_done = -1;
    longint ctl_model_reset_done = -1;

    // stream drivers
    frag_line_t frag_queue[$];
    frag_line_t frag_current;
    int frag_state = 0;
    int frag_wait = 0;
    longint frag_valid_since = 0;
    bit frag_fire = 0;

    rx_line_t rx_queue[$];
    rx_line_t rx_current;
    int rx_state = 0;
    int rx_wait = 0;
    bit rx_fire = 0;
    bit rx_abort = 0;

    int msg_out_ready_pct = 100;
    bit msg_out_stop = 0;
    int rank_out_ready_pct = 100;
    bit rank_out_stop = 0;
    bit input_noise = 0;

    // generators
    int tx_mode = GEN_OFF;
    int rx_mode = GEN_OFF;
    int tx_rank = 0;
    int tx_node_turn = 0;
    int tx_gap_pct = 0;
    int rx_gap_pct = 0;
    int tx_error_pct = 0;
    int rx_error_pct = 0;
    int rx_long_turn = 0;

    // msg_out and rank_out monitors
    bit out_in_message = 0;
    tx_message out_message;
    int out_index = 0;
    int out_node = 0;
    longint out_valid_since = 0;
    bit out_prev_valid = 0;
    bit out_prev_ready = 0;
    line_t out_prev_data;
    logic out_prev_last;
    logic [5:0] out_prev_user;
    bit out_fire = 0;
    bit rank_prev_valid = 0;
    bit rank_prev_ready = 0;
    line_t rank_prev_data;
    logic rank_prev_last;
    logic [16:0] rank_prev_user;
    bit rank_fire = 0;
    bit rank_last_seen = 1;

    longint msg_out_lines = 0;
    longint msg_in_lines = 0;
    longint rank_out_lines = 0;
    longint frag_in_lines = 0;
    longint messages_out = 0;
    int tlast_node = -1;
    longint tlast_cycle = 0;
    longint last_activity = 0;
    longint frag_stall_first = NEVER;

    // header sources that may still be seen after a NODE_ID change
    logic [5:0] source_value[$];
    longint source_until[$];

    // age closes
    bit age_expected = 0;
    int age_check_limit = 0;
    longint age_window_low = -1;
    longint age_window_high = -1;
    int age_slack = 10;
    int age_seen = 0;

    // age closes judged per node against a deadline
    longint age_line[int];
    longint age_from[int];
    longint age_until[int];
    longint age_header[int];
    longint age_queued[int];
    longint out_run_start = 0;

    // header latency probes
    longint probe_valid[int];
    longint probe_latency[int];
    longint probe_busy[int];
    longint out_last_fire = 0;

    // ctl_phase history and checker
    logic phase_history[8];
    bit phase_hold = 0;
    bit phase_suspend = 1;
    longint phase_strict_from = 2;
    longint both_since = 0;
    longint both_end = NEVER;
    bit both_low = 1;
    bit ctl_next = 0;
    bit ctl_edge_now = 0;

    // AXI4-Lite master
    axi_request write_queue[$];
    axi_request read_queue[$];
    axi_request write_offer;
    axi_request write_wait[$];
    axi_request read_offer;
    axi_request read_wait[$];
    int write_ready_hold = 0;
    int read_ready_hold = 0;
    bit axi_abort_pending = 0;
    bit address_held = 0;
    bit data_held = 0;
    longint perform_edge = -100;
    bit axi_inputs_changed = 0;
    logic [1:0] b_seen_resp;
    bit b_seen_valid = 0;
    logic [1:0] r_seen_resp;
    logic [31:0] r_seen_data;
    bit r_seen_valid = 0;
    bit idle_check = 0;
    logic [31:0] request_data_sink;

    // previous sample of the outputs, for the stability checks
    logic prev_awready, prev_wready, prev_bvalid, prev_arready, prev_rvalid;
    logic [1:0] prev_bresp, prev_rresp;
    logic [31:0] prev_rdata;

    function void fail(string text);
      errors++;
      $display("ERROR cycle %0d (%0.3f ns): %s", now, $realtime, text);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function string word_diff(line_t expected, line_t seen);
      for (int k = 0; k < 16; k++)
        if (expected[32*k +: 32] !== seen[32*k +: 32])
          return $sformatf("bits %0d:%0d expected %08h seen %08h", 32*k+31, 32*k, expected[32*k +: 32],
                           seen[32*k +: 32]);
      return "equal";
    endfunction

    function line_t random_line();
      line_t line;
      for (int k = 0; k < 16; k++)
        line[32*k +: 32] = $urandom();
      return line;
    endfunction

    function int pick(int low, int high);
      return int'($urandom_range(high, low));
    endfunction

    function bit chance(int pct);
      return pick(0, 99) < pct;
    endfunction

    function void drive();
      cycle++;
      drive_resets();
      drive_frag();
      drive_rx();
      msg_out_tready = !msg_out_stop && (msg_out_ready_pct >= 100 || chance(msg_out_ready_pct));
      rank_out_tready = !rank_out_stop && (rank_out_ready_pct >= 100 || chance(rank_out_ready_pct));
      ctl_next = phase_history[cycle % 8] !== phase_history[(cycle + 7) % 8];
      axi_inputs_changed = 0;
      if (ctl_next)
        drive_axi();
    endfunction

    function void drive_resets();
      if (core_request != rst_core_n) begin
        rst_core_n = core_request;
        if (!core_request) begin
          core_fall = cycle;
          core_rise = NEVER;
        end else begin
          core_rise = cycle;
        end
      end
      if (ctl_request != rst_ctl_n) begin
        rst_ctl_n = ctl_request;
        if (!ctl_request) begin
          ctl_fall = cycle;
          ctl_rise = NEVER;
          axi_abort_pending = 1;
          source_change(model.node_id, cycle + 100);
          source_change(6'h0, cycle + 100);
          allow_pending_sources();
        end else begin
          ctl_rise = cycle;
          ctl_combined = !rst_core_n || core_rise == cycle;
        end
      end
    endfunction

    function void drive_frag();
      if (frag_state == 2 && frag_fire)
        frag_state = 0;
      if (frag_state == 0 && frag_queue.size() > 0) begin
        frag_current = frag_queue.pop_front();
        frag_wait = frag_current.gap;
        frag_state = 1;
      end
      if (frag_state == 1) begin
        if (frag_wait > 0) begin
          frag_wait--;
        end else begin
          frag_state = 2;
          frag_valid_since = cycle + 1;
        end
      end
      frag_in_tvalid = frag_state == 2;
      if (frag_state == 2) begin
        frag_in_tdata = frag_current.data;
        frag_in_tuser = frag_current.user;
        frag_in_tlast = frag_current.last;
      end else if (input_noise) begin
        frag_in_tdata = {16{cycle[31:0] ^ 32'h5a5a_0f0f}};
        frag_in_tuser = 10'($urandom());
        frag_in_tlast = cycle[0];
      end
    endfunction

    function void drive_rx();
      if (rx_abort) begin
        rx_abort = 0;
        rx_queue.delete();
        rx_state = 0;
      end
      if (rx_state == 2 && rx_fire)
        rx_state = 0;
      if (rx_state == 0 && rx_queue.size() > 0) begin
        rx_current = rx_queue.pop_front();
        rx_wait = rx_current.gap;
        rx_state = 1;
      end
      if (rx_state == 1) begin
        if (rx_wait > 0)
          rx_wait--;
        else
          rx_state = 2;
      end
      msg_in_tvalid = rx_state == 2;
      if (rx_state == 2) begin
        msg_in_tdata = rx_current.data;
        msg_in_tuser = rx_current.user;
        msg_in_tlast = rx_current.last;
      end else if (input_noise) begin
        msg_in_tdata = {16{cycle[31:0] ^ 32'h0ff0_a5a5}};
        msg_in_tuser = 6'($urandom());
        msg_in_tlast = cycle[1];
      end
    endfunction

    // AXI4-Lite master, driven only ahead of clk_ctl edges
    function void drive_axi();
      bit write_idle;
      bit read_idle;
      logic awvalid;
      logic wvalid;
      logic arvalid;
      logic bready;
      logic rready;

      if (axi_abort_pending) begin
        axi_abort_pending = 0;
        if (write_offer != null) begin
          write_offer.aborted = 1;
          write_offer.done = 1;
          write_offer = null;
        end
        foreach (write_wait[k]) begin
          write_wait[k].aborted = 1;
          write_wait[k].done = 1;
        end
        write_wait.delete();
        if (read_offer != null) begin
          read_offer.aborted = 1;
          read_offer.done = 1;
          read_offer = null;
        end
        foreach (read_wait[k]) begin
          read_wait[k].aborted = 1;
          read_wait[k].done = 1;
        end
        read_wait.delete();
        foreach (write_queue[k]) begin
          write_queue[k].aborted = 1;
          write_queue[k].done = 1;
        end
        write_queue.delete();
        foreach (read_queue[k]) begin
          read_queue[k].aborted = 1;
          read_queue[k].done = 1;
        end
        read_queue.delete();
        address_held = 0;
        data_held = 0;
      end

      write_idle = write_offer == null;
      read_idle = read_offer == null;
      if (write_idle && write_queue.size() > 0 && rst_ctl_n) begin
        if (write_wait.size() <= write_queue[0].overlap) begin
          write_offer = write_queue.pop_front();
          if (cycle <= ctl_rise + 4)
            write_offer.bound_edge = ctl_rise + (ctl_combined ? 16 : 10);
        end
      end
      if (read_idle && read_queue.size() > 0 && rst_ctl_n) begin
        if (read_wait.size() <= read_queue[0].overlap) begin
          read_offer = read_queue.pop_front();
          if (cycle <= ctl_rise + 4)
            read_offer.bound_edge = ctl_rise + (ctl_combined ? 16 : 10);
        end
      end

      awvalid = 0;
      wvalid = 0;
      if (write_offer != null) begin
        if (write_offer.address_delay > 0)
          write_offer.address_delay--;
        else
          awvalid = write_offer.address_edge == 0;
        if (write_offer.data_delay > 0)
          write_offer.data_delay--;
        else
          wvalid = write_offer.data_edge == 0;
      end
      arvalid = 0;
      if (read_offer != null) begin
        if (read_offer.address_delay > 0)
          read_offer.address_delay--;
        else
          arvalid = 1;
      end

      bready = 1;
      if (write_wait.size() > 0 && write_ready_hold > 0) begin
        bready = 0;
        write_ready_hold--;
      end
      rready = 1;
      if (read_wait.size() > 0 && read_ready_hold > 0) begin
        rready = 0;
        read_ready_hold--;
      end

      if (awvalid != axil_awvalid || wvalid != axil_wvalid || arvalid != axil_arvalid || bready != axil_bready
          || rready != axil_rready)
        axi_inputs_changed = 1;
      axil_awvalid = awvalid;
      axil_wvalid = wvalid;
      axil_arvalid = arvalid;
      axil_bready = bready;
      axil_rready = rready;
      if (write_offer != null) begin
        if (axil_awaddr != write_offer.address || axil_wdata != write_offer.data || axil_wstrb != write_offer.strobe)
          axi_inputs_changed = 1;
        axil_awaddr = write_offer.address;
        axil_wdata = write_offer.data;
        axil_wstrb = write_offer.strobe;
      end
      if (read_offer != null) begin
        if (axil_araddr != read_offer.address)
          axi_inputs_changed = 1;
        axil_araddr = read_offer.address;
      end
    endfunction

    // a NODE_ID write caught by a control reset may still be performed before the reset is taken
    function void allow_pending_sources();
      axi_request pending[$];
      bit present;
      present = write_offer != null;
      if (present)
        pending.push_back(write_offer);
      foreach (write_queue[k])
        pending.push_back(write_queue[k]);
      foreach (write_wait[k])
        pending.push_back(write_wait[k]);
      foreach (pending[k])
        if (pending[k].address[11:2] == ADDR_NODE_ID[11:2] && pending[k].strobe[0])
          source_change(pending[k].data[5:0], cycle + 100);
    endfunction

    function bit core_low_window();
      return now >= core_fall + 4 && now <= core_rise + 2;
    endfunction

    function bit core_unsettled();
      return now >= core_fall + 1 && now <= core_rise + 4;
    endfunction

    function bit ctl_low_window();
      return now >= ctl_fall + 8 && now <= ctl_rise + 2;
    endfunction

    function bit ctl_unsettled();
      return now >= ctl_fall && now <= ctl_rise + 18;
    endfunction

    function bit quiet();
      return now - last_activity > 40 && model.tx_waiting() == 0 && !out_in_message && model.rank_expect.size() == 0
             && frag_state == 0 && rx_state == 0 && frag_queue.size() == 0 && rx_queue.size() == 0
             && !(age_expected && model.tx_open() > 0) && now > core_rise + 40;
    endfunction

    function bit source_allowed(logic [5:0] source);
      if (source == model.node_id)
        return 1;
      foreach (source_value[k])
        if (source_value[k] == source && source_until[k] >= now)
          return 1;
      return 0;
    endfunction

    function void source_change(logic [5:0] previous, longint expiry);
      while (source_value.size() > 0 && source_until[0] < now) begin
        void'(source_value.pop_front());
        void'(source_until.pop_front());
      end
      source_value.push_back(previous);
      source_until.push_back(expiry);
    endfunction

    function void sample();
      now = cycle + 1;
      phase_history[now % 8] = ctl_phase;
      ctl_edge_now = ctl_next;
      if (!started)
        return;

      sample_resets();
      check_phase();
      sample_frag();
      sample_rx();
      // outputs are not judged before the power-up reset is taken
      if (now > 3) begin
        sample_msg_out();
        sample_rank_out();
      end
      if (ctl_edge_now)
        sample_axi();
      check_axi_steady();
      if (idle_check)
        check_idle();

      if (now == core_fall + 3 && core_model_reset_done != core_fall) begin
        core_model_reset_done = core_fall;
        model.reset_core();
        out_in_message = 0;
        rank_last_seen = 1;
        rx_abort = 1;
        probe_valid.delete();
      end
      if (now == ctl_fall + 8 && ctl_model_reset_done != ctl_fall) begin
        ctl_model_reset_done = ctl_fall;
        model.reset_ctl();
      end
    endfunction

    function void sample_resets();
      if (core_low_window()) begin
        if (frag_in_tready)
          fail("frag_in_tready high while the core domain is in reset");
        if (msg_in_tready)
          fail("msg_in_tready high while the core domain is in reset");
        if (msg_out_tvalid)
          fail("msg_out_tvalid high while the core domain is in reset");
        if (rank_out_tvalid)
          fail("rank_out_tvalid high while the core domain is in reset");
      end
      if (now == core_rise + 4) begin
        if (!frag_in_tready)
          fail("frag_in_tready low at the first edge after the core reset ends");
        if (!msg_in_tready)
          fail("msg_in_tready low at the first edge after the core reset ends");
      end
    endfunction

    // ctl_phase toggles at every clk_ctl edge, and holds low only through a combined reset
    function void check_phase();
      bit both;
      both = !rst_core_n && !rst_ctl_n;
      if (both && !both_low) begin
        both_since = (core_fall > ctl_fall) ? core_fall : ctl_fall;
        both_end = NEVER;
      end
      if (!both && both_low)
        both_end = cycle;
      both_low = both;

      if (both_low && now >= both_since + 9)
        phase_suspend = 1;
      if (both_low && now >= both_since + 14)
        phase_hold = 1;

      // the first clk_ctl edge after the hold leaves ctl_phase low, so the first rise is its second edge
      if (phase_hold) begin
        if (now >= both_since + 16 && now <= both_end + 2 && phase_history[now % 8] !== phase_history[(now + 7) % 8])
          fail("ctl_phase moved while clk_ctl is held in the combined reset");
        if (now >= both_end + 3 && phase_history[now % 8] === 1'b1 && phase_history[(now + 7) % 8] === 1'b0
            && phase_history[(now + 6) % 8] === 1'b0) begin
          if (now < both_end + 6 || now > both_end + 9)
            fail($sformatf("ctl_phase first rose %0d cycles after the combined reset pins rose, expected 7 or 8",
                           now - both_end));
          phase_hold = 0;
          phase_suspend = 0;
          phase_strict_from = now;
        end else if (now > both_end + 12) begin
          fail("ctl_phase did not restart after the combined reset");
          phase_hold = 0;
          phase_suspend = 0;
          phase_strict_from = now + 4;
        end
      end else if (phase_suspend && !both_low && now > both_end + 12) begin
        phase_suspend = 0;
        phase_strict_from = now + 2;
      end

      if (!phase_suspend && !phase_hold && now >= phase_strict_from + 2)
        if (phase_history[now % 8] === phase_history[(now + 6) % 8])
          fail("ctl_phase does not toggle at every second clk_core edge");
    endfunction

    function void sample_frag();
      frag_fire = frag_in_tvalid && frag_in_tready;
      if (frag_in_tvalid && !frag_in_tready && frag_stall_first == NEVER)
        frag_stall_first = now;
      if (!frag_fire)
        return;
      frag_in_lines++;
      last_activity = now;
      if (frag_current.tag != 0)
        probe_valid[frag_current.tag] = frag_valid_since;
      model.tx_line(frag_in_tdata, frag_in_tuser, frag_in_tlast, now, frag_current.tag);
    endfunction

    function void sample_rx();
      rx_fire = msg_in_tvalid && msg_in_tready;
      if (!rx_fire)
        return;
      msg_in_lines++;
      last_activity = now;
      model.rx_line(msg_in_tdata, msg_in_tuser, msg_in_tlast, now);
    endfunction

    function void check_age(tx_message message);
      longint elapsed;
      longint low;
      longint high;
      elapsed = now - message.first_cycle;
      if (age_until.exists(message.node)) begin
        age_header[message.node] = now;
        age_queued[message.node] = now - out_run_start;
        return;
      end
      age_seen++;
      if (age_window_low >= 0) begin
        if (now < age_window_low || now > age_window_high)
          fail($sformatf("age close of node %0d at cycle %0d, expected from %0d to %0d", message.node, now,
                         age_window_low, age_window_high));
        return;
      end
      low = 16 * (age_check_limit - 1);
      high = 16 * age_check_limit + CONTEXTS + 8 + age_slack;
      if (elapsed < low || elapsed > high)
        fail($sformatf("age close of node %0d header %0d cycles after its first line, expected %0d to %0d",
                       message.node, elapsed, low, high));
    endfunction

    function tx_message fetch_message(int node);
      tx_message message;
      bit missing;
      bit open;
      message = model.tx_next(node);
      missing = message == null;
      open = model.filling[node] != null;
      if (missing && age_expected && open) begin
        void'(model.tx_age_close(node));
        message = model.tx_next(node);
        check_age(message);
      end
      return message;
    endfunction

    function void sample_msg_out();
      line_t expected;
      logic [5:0] source;
      bit fire;

      if (msg_out_tvalid && (!out_prev_valid || out_prev_ready))
        out_valid_since = now;
      if (out_prev_valid && !out_prev_ready && !core_unsettled()) begin
        if (!msg_out_tvalid)
          fail("msg_out_tvalid fell before its transfer");
        else if (msg_out_tdata !== out_prev_data || msg_out_tlast !== out_prev_last || msg_out_tuser !== out_prev_user)
          fail("msg_out line changed while waiting for msg_out_tready");
      end
      out_prev_valid = msg_out_tvalid;
      out_prev_ready = msg_out_tready;
      out_prev_data = msg_out_tdata;
      out_prev_last = msg_out_tlast;
      out_prev_user = msg_out_tuser;

      fire = msg_out_tvalid && msg_out_tready;
      if (fire && !out_fire)
        out_run_start = now;
      out_fire = fire;
      if (!fire)
        return;
      msg_out_lines++;
      last_activity = now;
      model.count(TX_LINES_OUT, now);
      if (msg_out_tlast) begin
        model.count(TX_MESSAGES, now);
        tlast_node = int'(msg_out_tuser);
        tlast_cycle = now;
      end

      if (!out_in_message) begin
        out_node = int'(msg_out_tuser);
        if (out_node >= CONTEXTS) begin
          fail($sformatf("msg_out header for node %0d, beyond CONTEXTS", out_node));
          return;
        end
        out_message = fetch_message(out_node);
        if (out_message == null) begin
          fail($sformatf("msg_out message for node %0d, which has no closed half", out_node));
          return;
        end
        source = msg_out_tdata[141:136];
        if (!source_allowed(source)) begin
          fail($sformatf("header source node %0d, NODE_ID is %0d", source, model.node_id));
          source = model.node_id;
        end
        expected = out_message.header(source);
        if (msg_out_tdata !== expected)
          fail($sformatf("header of node %0d: %s", out_node, word_diff(expected, msg_out_tdata)));
        if (msg_out_tlast)
          fail($sformatf("msg_out_tlast on the header line of node %0d", out_node));
        // a header that queued behind another message does not count as latency at an idle port
        if (out_message.tag != 0 && probe_valid.exists(out_message.tag)
            && (out_message.reason == CLOSE_FULL || out_message.reason == CLOSE_PHASE)) begin
          if (out_last_fire < probe_valid[out_message.tag])
            probe_latency[out_message.tag] = out_valid_since - probe_valid[out_message.tag];
          else
            probe_busy[out_message.tag] = out_valid_since - probe_valid[out_message.tag];
        end
        out_last_fire = now;
        out_in_message = 1;
        out_index = 0;
        messages_out++;
        return;
      end

      out_last_fire = now;
      if (int'(msg_out_tuser) != out_node)
        fail($sformatf("msg_out_tuser %0d inside a message to node %0d", msg_out_tuser, out_node));
      if (msg_out_tdata !== out_message.payload[out_index])
        fail($sformatf("payload line %0d of node %0d: %s", out_index, out_node,
                       word_diff(out_message.payload[out_index], msg_out_tdata)));
      if (msg_out_tlast !== (out_index == out_message.count() - 1))
        fail($sformatf("msg_out_tlast %0d on payload line %0d of %0d (node %0d)", msg_out_tlast, out_index,
                       out_message.count(), out_node));
      out_index++;
      if (msg_out_tlast || out_index >= out_message.count())
        out_in_message = 0;
    endfunction

    function void sample_rank_out();
      rank_line_t expected;
      bit fire;

      if (rank_prev_valid && !rank_prev_ready && !core_unsettled()) begin
        if (!rank_out_tvalid)
          fail("rank_out_tvalid fell before its transfer");
        else if (rank_out_tdata !== rank_prev_data || rank_out_tlast !== rank_prev_last
                 || rank_out_tuser !== rank_prev_user)
          fail("rank_out line changed while waiting for rank_out_tready");
      end
      rank_prev_valid = rank_out_tvalid;
      rank_prev_ready = rank_out_tready;
      rank_prev_data = rank_out_tdata;
      rank_prev_last = rank_out_tlast;
      rank_prev_user = rank_out_tuser;

      fire = rank_out_tvalid && rank_out_tready;
      rank_fire = fire;
      if (!fire)
        return;
      rank_out_lines++;
      last_activity = now;
      model.count(RX_LINES_OUT, now);
      rank_last_seen = rank_out_tlast;
      if (model.rank_expect.size() == 0) begin
        fail($sformatf("rank_out line with tuser %05h that no message line explains", rank_out_tuser));
        return;
      end
      expected = model.rank_expect.pop_front();
      if (rank_out_tuser !== expected.user)
        fail($sformatf("rank_out_tuser %05h, expected %05h (source %0d rank %0d offset %0d)", rank_out_tuser,
                       expected.user, expected.user[16:11], expected.user[10:8], expected.user[7:0]));
      if (rank_out_tlast !== expected.last)
        fail($sformatf("rank_out_tlast %0d, expected %0d (tuser %05h)", rank_out_tlast, expected.last,
                       expected.user));
      if (rank_out_tdata !== expected.data)
        fail($sformatf("rank_out_tdata (tuser %05h): %s", expected.user, word_diff(expected.data, rank_out_tdata)));
    endfunction

    function void expect_read(axi_request request);
      logic [11:0] word;
      int index;
      request.expect_resp = model.reg_read(request.address, request.expect_data);
      word = {request.address[11:2], 2'b00};
      index = (int'(word) - int'(ADDR_COUNTER)) / 4;
      if (request.check == CHECK_NONE) begin
        request.mode = CHECK_NONE;
      end else if (request.check == CHECK_VALUE) begin
        request.mode = CHECK_VALUE;
      end else if (!model.mapped(request.address) || word < ADDR_STATUS) begin
        request.mode = CHECK_VALUE;
      end else if (word == ADDR_COUNTER + 4 * TX_HOLD_CYCLES) begin
        request.mode = CHECK_NONE;
      end else if (now <= core_rise + 12 || (now >= core_fall && core_rise == NEVER)) begin
        request.mode = CHECK_NONE;
      end else if (quiet()) begin
        request.mode = CHECK_VALUE;
      end else if (word >= ADDR_COUNTER && index != ERROR_COUNT && index != AGE_CLOSES) begin
        request.mode = CHECK_VALUE + 1;
        model.counter_window(counter_t'(index), now, LAG, request.low, request.high);
      end else begin
        request.mode = CHECK_NONE;
      end
    endfunction

    function void finish_read(axi_request request);
      request.done = 1;
      request.response_edge = now;
      request.rdata = axil_rdata;
      request.resp = axil_rresp;
      if (axil_rresp !== request.expect_resp)
        fail($sformatf("read of %03h returned rresp %0d, expected %0d", request.address, axil_rresp,
                       request.expect_resp));
      if (request.mode == CHECK_VALUE && axil_rdata !== request.expect_data)
        fail($sformatf("read of %03h returned %08h, expected %08h", request.address, axil_rdata, request.expect_data));
      if (request.mode == CHECK_VALUE + 1 && (axil_rdata < request.low || axil_rdata > request.high))
        fail($sformatf("read of counter %03h returned %0d, expected %0d to %0d", request.address, axil_rdata,
                       request.low, request.high));
    endfunction

    function void sample_axi();
      logic [5:0] previous;
      bit offered;
      bit low;
      bit tolerate;
      bit settled;
      bit aw_fire;
      bit w_fire;
      bit ar_fire;
      axi_request request;

      low = ctl_low_window();
      tolerate = now >= ctl_fall && now <= ctl_fall + 10;
      settled = !ctl_unsettled();
      if (low && (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid))
        fail("AXI4-Lite ready or valid output high while the control domain is in reset");

      // write response
      if (b_seen_valid && !ctl_unsettled()) begin
        if (!axil_bvalid)
          fail("axil_bvalid fell before axil_bready");
        else if (axil_bresp !== b_seen_resp)
          fail("axil_bresp changed while waiting for axil_bready");
      end
      b_seen_valid = axil_bvalid && !axil_bready;
      b_seen_resp = axil_bresp;
      if (perform_edge == now - 2 && !axil_bvalid && !low)
        fail("axil_bvalid not high in the clk_ctl cycle after the write address and data were both held");
      if (axil_bvalid && !tolerate && !(write_wait.size() > 0 && write_wait[0].performed))
        fail("axil_bvalid high with no write performed");
      if (axil_bvalid && axil_bready) begin
        if (write_wait.size() > 0 && write_wait[0].performed) begin
          request = write_wait.pop_front();
          request.done = 1;
          request.resp = axil_bresp;
          request.response_edge = now;
          if (axil_bresp !== request.expect_resp)
            fail($sformatf("write of %03h returned bresp %0d, expected %0d", request.address, axil_bresp,
                           request.expect_resp));
          if (write_wait.size() > 0)
            write_ready_hold = write_wait[0].ready_delay;
        end else if (!tolerate) begin
        end
      end

      // read data
      if (r_seen_valid && !ctl_unsettled()) begin
        if (!axil_rvalid)
          fail("axil_rvalid fell before axil_rready");
        else if (axil_rresp !== r_seen_resp || axil_rdata !== r_seen_data)
          fail("axil_rdata or axil_rresp changed while waiting for axil_rready");
      end
      r_seen_valid = axil_rvalid && !axil_rready;
      r_seen_resp = axil_rresp;
      r_seen_data = axil_rdata;
      if (read_wait.size() > 0 && read_wait[0].accept_edge == now - 2 && !axil_rvalid && !low)
        fail("axil_rvalid not high in the clk_ctl cycle after the read was accepted");
      if (axil_rvalid && axil_rready) begin
        if (read_wait.size() > 0) begin
          request = read_wait.pop_front();
          finish_read(request);
          if (read_wait.size() > 0)
            read_ready_hold = read_wait[0].ready_delay;
        end else if (!tolerate) begin
          fail("axil_rvalid with no read outstanding");
        end
      end
      if (axil_rvalid && !axil_rready && !tolerate && read_wait.size() == 0)
        fail("axil_rvalid high with no read outstanding");

      // read address, ahead of a write in the same cycle
      ar_fire = axil_arvalid && axil_arready;
      if (settled && axil_arvalid && !axil_arready && !(axil_rvalid || read_wait.size() > 0))
        fail("read not accepted although no read data is waiting");
      if (ar_fire && axil_rvalid && !axil_rready)
        fail("read accepted while read data is waiting");
      offered = read_offer != null;
      if (ar_fire && offered) begin
        request = read_offer;
        read_offer = null;
        request.accepted = 1;
        request.accept_edge = now;
        if (request.accept_edge > request.bound_edge)
          fail($sformatf("first read after the control reset accepted at cycle %0d, %0d after the pin rose", now,
                         now - ctl_rise));
        expect_read(request);
        if (read_wait.size() == 0)
          read_ready_hold = request.ready_delay;
        read_wait.push_back(request);
      end

      // write channels are registered levels, each low while it holds its half of a write
      if (settled) begin
        if (axil_awready !== (!address_held && !axil_bvalid))
          fail($sformatf("axil_awready %0d with the address channel %s and axil_bvalid %0d", axil_awready,
                         address_held ? "holding a request" : "empty", axil_bvalid));
        if (axil_wready !== (!data_held && !axil_bvalid))
          fail($sformatf("axil_wready %0d with the data channel %s and axil_bvalid %0d", axil_wready,
                         data_held ? "holding a request" : "empty", axil_bvalid));
      end
      aw_fire = axil_awvalid && axil_awready;
      w_fire = axil_wvalid && axil_wready;

      offered = write_offer != null;
      if ((aw_fire || w_fire) && !offered && !tolerate)
        fail("write channel accepted with no write offered");
      if ((aw_fire || w_fire) && offered) begin
        if (aw_fire) begin
          address_held = 1;
          write_offer.address_edge = now;
        end
        if (w_fire) begin
          data_held = 1;
          write_offer.data_edge = now;
        end
        if (write_offer.address_edge != 0 && write_offer.data_edge != 0) begin
          request = write_offer;
          write_offer = null;
          request.accepted = 1;
          request.accept_edge = now;
          if (request.address_edge > request.bound_edge || request.data_edge > request.bound_edge)
            fail($sformatf("first write after the control reset accepted at cycle %0d, %0d after the pin rose", now,
                           now - ctl_rise));
          if (write_wait.size() == 0)
            write_ready_hold = request.ready_delay;
          write_wait.push_back(request);

          // the write takes effect at the edge that completes the pair, after a read accepted there
          previous = model.node_id;
          request.expect_resp = model.reg_write(request.address, request.data, request.strobe);
          if (model.node_id != previous)
            source_change(previous, now + 80);
          request.performed = 1;
          perform_edge = now;
          address_held = 0;
          data_held = 0;
        end
      end
    endfunction

    // AXI4-Lite outputs change only at clk_ctl edges
    function void check_axi_steady();
      bit edge_before;
      edge_before = phase_history[now % 8] !== phase_history[(now + 7) % 8];
      if (!edge_before && !axi_inputs_changed && !phase_suspend && !phase_hold && now > 40) begin
        if (axil_awready !== prev_awready || axil_wready !== prev_wready || axil_bvalid !== prev_bvalid
            || axil_arready !== prev_arready || axil_rvalid !== prev_rvalid || axil_bresp !== prev_bresp
            || axil_rresp !== prev_rresp || axil_rdata !== prev_rdata)
          fail("AXI4-Lite output changed between clk_ctl edges");
      end
      prev_awready = axil_awready;
      prev_wready = axil_wready;
      prev_bvalid = axil_bvalid;
      prev_arready = axil_arready;
      prev_rvalid = axil_rvalid;
      prev_bresp = axil_bresp;
      prev_rresp = axil_rresp;
      prev_rdata = axil_rdata;
    endfunction

    line_t idle_out_data;
    line_t idle_rank_data;
    logic [5:0] idle_out_user;
    logic [16:0] idle_rank_user;
    logic idle_out_last;
    logic idle_rank_last;
    logic [3:0] idle_ready;
    bit idle_first = 1;

    function void check_idle();
      if (msg_out_tvalid || rank_out_tvalid || axil_bvalid || axil_rvalid)
        fail("output valid during the idle window");
      if (!frag_in_tready || !msg_in_tready)
        fail("input tready low during the idle window");
      if (!idle_first && (msg_out_tdata !== idle_out_data || rank_out_tdata !== idle_rank_data
                          || msg_out_tuser !== idle_out_user || rank_out_tuser !== idle_rank_user
                          || msg_out_tlast !== idle_out_last || rank_out_tlast !== idle_rank_last
                          || {axil_awready, axil_wready, axil_arready, frag_in_tready} !== idle_ready))
        fail("output moved during the idle window");
      idle_first = 0;
      idle_out_data = msg_out_tdata;
      idle_rank_data = rank_out_tdata;
      idle_out_user = msg_out_tuser;
      idle_rank_user = rank_out_tuser;
      idle_out_last = msg_out_tlast;
      idle_rank_last = rank_out_tlast;
      idle_ready = {axil_awready, axil_wready, axil_arready, frag_in_tready};
    endfunction

    // stimulus
    task wait_cycles(int count);
      repeat (count) @(posedge clk_core);
    endtask

    function void push_fragment(int node, int rank, int length, bit phase_last, int gap_pct, int tag);
      frag_line_t line;
      for (int k = 0; k < length; k++) begin
        line.data = random_line();
        line.last = k == length - 1;
        line.user = {(k == length - 1) ? phase_last : (input_noise && chance(30)), 3'(rank), 6'(node)};
        line.gap = (gap_pct > 0 && chance(gap_pct)) ? pick(1, 4) : 0;
        line.tag = (k == length - 1) ? tag : 0;
        frag_queue.push_back(line);
      end
    endfunction

    function line_t rx_header(int source, int count, int offset[RANKS], int length[RANKS]);
      line_t line;
      line = '0;
      for (int r = 0; r < RANKS; r++) begin
        line[16*r +: 8] = 8'(offset[r]);
        line[16*r+8 +: 8] = 8'(length[r]);
      end
      line[133:128] = model.node_id;
      line[141:136] = 6'(source);
      line[151:144] = 8'(count);
      return line;
    endfunction

    // a header and its payload lines, with tlast on the last line sent
    function void push_rx(line_t header, logic [5:0] user, int lines, int gap_pct);
      rx_line_t line;
      line.data = header;
      line.user = user;
      line.last = lines == 0;
      line.gap = (gap_pct > 0 && chance(gap_pct)) ? pick(1, 4) : 0;
      rx_queue.push_back(line);
      for (int k = 0; k < lines; k++) begin
        line.data = random_line();
        line.user = 6'($urandom());
        line.last = k == lines - 1;
        line.gap = (gap_pct > 0 && chance(gap_pct)) ? pick(1, 4) : 0;
        rx_queue.push_back(line);
      end
    endfunction

    function void legal_slots(int count, output int offset[RANKS], output int length[RANKS]);
      int order[RANKS];
      int slots;
      int left;
      int position;
      for (int r = 0; r < RANKS; r++) begin
        order[r] = r;
        offset[r] = 0;
        length[r] = 0;
      end
      for (int r = RANKS - 1; r > 0; r--) begin
        int j;
        int t;
        j = pick(0, r);
        t = order[r];
        order[r] = order[j];
        order[j] = t;
      end
      slots = pick(1, (count < RANKS) ? count : RANKS);
      left = count;
      position = 0;
      for (int s = 0; s < slots; s++) begin
        int size;
        size = (s == slots - 1) ? left : pick(1, left - (slots - 1 - s));
        offset[order[s]] = position;
        length[order[s]] = size;
        position += size;
        left -= size;
      end
    endfunction

    function void push_rx_legal(int source, int count, int gap_pct);
      int offset[RANKS];
      int length[RANKS];
      legal_slots(count, offset, length);
      push_rx(rx_header(source, count, offset, length), 6'(source), count, gap_pct);
    endfunction

    // malformed messages of one kind
    function void push_rx_fault(int kind, int source);
      int offset[RANKS];
      int length[RANKS];
      int count;
      count = pick(2, HALF_LINES);
      legal_slots(count, offset, length);
      case (kind)
        0: begin
          // slot gap: the last line of the message is in no slot
          for (int r = 0; r < RANKS; r++)
            if (offset[r] + length[r] == count && length[r] > 0)
              length[r]--;
          push_rx(rx_header(source, count, offset, length), 6'(source), count, 0);
        end
        1: begin
          // overlap: rank 7 and rank 0 claim the whole message
          offset[7] = 0;
          length[7] = count;
          offset[0] = 1;
          length[0] = count - 1;
          push_rx(rx_header(source, count, offset, length), 6'(source), count, 0);
        end
        2: push_rx(rx_header(source, count, offset, length), 6'(source ^ 6'h15), count, 0);
        3: push_rx(rx_header(source, count, offset, length), 6'(source), count - 1, 0);
        4: push_rx(rx_header(source, count, offset, length), 6'(source), count + pick(1, 3), 0);
        5: push_rx(rx_header(source, count, offset, length), 6'(source), 0, 0);
        6: begin
          for (int r = 0; r < RANKS; r++) begin
            offset[r] = 0;
            length[r] = 0;
          end
          push_rx(rx_header(source, 0, offset, length), 6'(source), 0, 0);
        end
        default: ;
      endcase
    endfunction

    function void generate_fragment();
      int node;
      int length;
      case (tx_mode)
        GEN_WORKLOAD: begin
          push_fragment(pick(0, CONTEXTS - 1), tx_rank, pick(1, HALF_LINES), 0, 0, 0);
          tx_rank = (tx_rank + 1) % RANKS;
        end
        GEN_EVEN: begin
          push_fragment(2 * tx_node_turn, tx_rank, HALF_LINES, 0, 0, 0);
          tx_node_turn = (tx_node_turn + 1) % (CONTEXTS / 2);
          tx_rank = (tx_rank + 1) % RANKS;
        end
        GEN_ONE: begin
          push_fragment(7, tx_rank, HALF_LINES, 0, 0, 0);
          tx_rank = (tx_rank + 1) % RANKS;
        end
        GEN_HOT: begin
          node = chance(60) ? pick(4, 7) : pick(0, CONTEXTS - 1);
          length = chance(50) ? pick(1, 3) : pick(1, HALF_LINES);
          push_fragment(node, pick(0, RANKS - 1), length, chance(40), tx_gap_pct, 0);
        end
        default: begin
          node = chance(tx_error_pct) ? pick(CONTEXTS, 63) : pick(0, CONTEXTS - 1);
          push_fragment(node, pick(0, RANKS - 1), pick(1, HALF_LINES), chance(15), tx_gap_pct, 0);
        end
      endcase
    endfunction

    function void generate_message();
      case (rx_mode)
        GEN_WORKLOAD: push_rx_legal(pick(0, CONTEXTS - 1), pick(1, HALF_LINES), 0);
        GEN_MIX: begin
          rx_long_turn = 1 - rx_long_turn;
          push_rx_legal(pick(0, CONTEXTS - 1), rx_long_turn ? HALF_LINES : pick(1, 2), rx_gap_pct);
        end
        default: begin
          if (chance(rx_error_pct))
            push_rx_fault(pick(0, 6), pick(0, 63));
          else
            push_rx_legal(pick(0, 63), pick(1, HALF_LINES), rx_gap_pct);
        end
      endcase
    endfunction

    task run_generators();
      forever begin
        @(posedge clk_core);
        if (tx_mode != GEN_OFF)
          while (frag_queue.size() < 24)
            generate_fragment();
        if (rx_mode != GEN_OFF)
          while (rx_queue.size() < 24)
            generate_message();
      end
    endtask

    task run_watchdog();
      forever begin
        @(posedge clk_core);
        if (cycle > cycle_limit) begin
          fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, cycle_limit));
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    // register access
    task wait_done(axi_request request, int limit = 400);
      int waited;
      waited = 0;
      while (!request.done) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("AXI4-Lite access to %03h did not complete", request.address));
          return;
        end
      end
    endtask

    function axi_request post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      axi_request request;
      request = new(1, address, data, strobe);
      write_queue.push_back(request);
      return request;
    endfunction

    function axi_request post_read(logic [11:0] address, int check = CHECK_AUTO);
      axi_request request;
      request = new(0, address, '0, '0);
      request.check = check;
      read_queue.push_back(request);
      return request;
    endfunction

    task reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      axi_request request;
      request = post_write(address, data, strobe);
      wait_done(request);
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] data, input int check = CHECK_AUTO);
      axi_request request;
      request = post_read(address, check);
      wait_done(request);
      data = request.rdata;
    endtask

    task reg_expect(logic [11:0] address, logic [31:0] expected);
      logic [31:0] data;
      reg_read(address, data, CHECK_NONE);
      if (data !== expected)
        fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
    endtask

    // returns at an edge after which the master drives for the next clk_ctl edge
    task align_ctl();
      do
        @(posedge clk_core);
      while (phase_history[(cycle + 1) % 8] === phase_history[cycle % 8]);
    endtask

    task check_registers();
      logic [31:0] data;
      reg_read(ADDR_NODE_ID, data);
      reg_read(ADDR_AGE_LIMIT, data);
      reg_read(ADDR_STATUS, data);
      for (int c = 0; c < COUNTERS; c++)
        reg_read(12'(ADDR_COUNTER + 4 * c), data);
    endtask

    // closes every open half with a one-line phase_last fragment and waits for every message
    task drain_tx(int limit = 4000);
      int waited;
      tx_mode = GEN_OFF;
      waited = 0;
      while (frag_queue.size() > 0 || frag_state != 0) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit) begin
          fail("frag_in did not drain");
          return;
        end
      end
      if (!age_expected)
        for (int n = 0; n < CONTEXTS; n++)
          if (model.filling[n] != null)
            push_fragment(n, model.filling[n].last_rank, 1, 1, 0, 0);
      waited = 0;
      while (frag_queue.size() > 0 || frag_state != 0 || model.tx_waiting() > 0 || out_in_message
             || model.tx_open() > 0) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("transmit did not drain: %0d messages waiting, %0d open halves", model.tx_waiting(),
                         model.tx_open()));
          return;
        end
      end
    endtask

    task drain_rx(int limit = 4000);
      int waited;
      rx_mode = GEN_OFF;
      waited = 0;
      while (rx_queue.size() > 0 || rx_state != 0 || model.rank_expect.size() > 0) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("receive did not drain: %0d rank_out lines expected", model.rank_expect.size()));
          return;
        end
      end
    endtask

    task drain_all();
      int ready_out;
      int ready_rank;
      ready_out = msg_out_ready_pct;
      ready_rank = rank_out_ready_pct;
      msg_out_stop = 0;
      rank_out_stop = 0;
      drain_tx();
      drain_rx();
      wait_cycles(50);
      check_registers();
      msg_out_ready_pct = ready_out;
      rank_out_ready_pct = ready_rank;
    endtask

    task pulse_reset(bit core, bit ctl, int length);
      if (core)
        core_request = 0;
      if (ctl)
        ctl_request = 0;
      wait_cycles(length);
      if (core)
        core_request = 1;
      if (ctl)
        ctl_request = 1;
    endtask

    task wait_tx_idle(int cycles);
      int quiet_cycles;
      quiet_cycles = 0;
      while (quiet_cycles < cycles) begin
        @(posedge clk_core);
        quiet_cycles = (msg_out_tvalid || out_in_message) ? 0 : quiet_cycles + 1;
      end
    endtask

    task start_up();
      logic [31:0] data;
      core_request = 0;
      ctl_request = 0;
      started = 1;
      wait_cycles(40);
      core_request = 1;
      ctl_request = 1;
      wait_cycles(30);
      reg_expect(ADDR_IDENT, {16'h0001, 8'(HALF_LINES), 8'(CONTEXTS)});
      check_registers();
    endtask

    function void print_figure(string name, real value);
      $display("FIGURE %s %0.1f", name, value);
    endfunction

    // runs
    task test_workload();
      longint start_cycle;
      longint out_start;
      longint in_start;
      real start_ns;
      real tx_pct;
      real rx_pct;
      tx_mode = GEN_WORKLOAD;
      rx_mode = GEN_WORKLOAD;
      wait_cycles(1500);
      start_cycle = cycle;
      out_start = msg_out_lines;
      in_start = msg_in_lines;
      start_ns = $realtime;
      wait_cycles(8000);
      tx_pct = 100.0 * real'(msg_out_lines - out_start) / real'(cycle - start_cycle);
      rx_pct = 100.0 * real'(msg_in_lines - in_start) / real'(cycle - start_cycle);
      print_figure("workload_start_ns", start_ns);
      print_figure("workload_end_ns", $realtime);
      print_figure("tx_line_pct", tx_pct);
      print_figure("rx_line_pct", rx_pct);
      if (tx_pct < 85.0)
        fail($sformatf("msg_out carried %0.1f lines per 100 cycles in the sustained workload, below 85", tx_pct));
      if (rx_pct < 85.0)
        fail($sformatf("msg_in carried %0.1f lines per 100 cycles in the sustained workload, below 85", rx_pct));
      drain_all();
    endtask

    task test_idle();
      real start_ns;
      tx_mode = GEN_RANDOM;
      rx_mode = GEN_RANDOM;
      wait_cycles(1500);
      drain_all();
      wait_cycles(100);
      idle_first = 1;
      idle_check = 1;
      start_ns = $realtime;
      wait_cycles(4000);
      idle_check = 0;
      print_figure("idle_start_ns", start_ns);
      print_figure("idle_end_ns", $realtime);
      push_fragment(3, 2, 1, 1, 0, 0);
      push_rx_legal(9, 3, 0);
      drain_all();
    endtask

    // a one-line phase_last fragment, or a longer closing fragment, with its header latency
    int probe_next = 1;

    task latency_case(string name, int node, int rank, int length, bit phase_last, int settle = 30);
      int tag;
      tag = probe_next++;
      push_fragment(node, rank, length, phase_last, 0, tag);
      wait_tx_idle(settle);
      if (probe_busy.exists(tag))
        $display("latency %s: %0d cycles, behind another message", name, probe_busy[tag]);
      else if (!probe_latency.exists(tag))
        fail($sformatf("latency case %s: no header seen", name));
      else
        $display("latency %s: %0d cycles", name, probe_latency[tag]);
    endtask

    task open_nodes(int first, int count, int rank);
      for (int n = first; n < first + count; n++)
        push_fragment(n, rank, 1, 0, 0, 0);
    endtask

    // a flushed half in one group while lines for open halves of that group keep arriving
    task latency_backlog(bit same_group, int offset);
      int tag;
      int waited;
      longint start;
      string name;
      // twelve openings alternate the groups, so node 0 lands with nodes 1, 3, 5, 7, 9 and 11
      open_nodes(1, 12, 0);
      push_fragment(0, 1, HALF_LINES, 0, 0, 0);
      for (int k = 0; k < HALF_LINES - 2; k++)
        for (int n = 1; n <= 11; n += 2)
          push_fragment(n, 0, 1, 0, 0, 0);
      start = cycle;
      waited = 0;
      while (!(tlast_node == 0 && tlast_cycle > start) && waited < 400) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 400)
        fail("latency backlog case: the flushed message did not leave");
      wait_cycles(offset);
      tag = probe_next++;
      name = $sformatf("backlog %s group, offset %0d", same_group ? "same" : "other", offset);
      begin
        frag_line_t line;
        line.data = random_line();
        line.last = 1;
        line.user = {1'b1, 3'(same_group ? 0 : 5), 6'(same_group ? 3 : 13)};
        line.gap = 0;
        line.tag = tag;
        frag_queue.push_front(line);
      end
      wait_tx_idle(40);
      if (probe_busy.exists(tag))
        $display("latency %s: %0d cycles, behind another message", name, probe_busy[tag]);
      else if (!probe_latency.exists(tag))
        fail($sformatf("latency case %s: no header seen", name));
      else
        $display("latency %s: %0d cycles", name, probe_latency[tag]);
      drain_tx();
      wait_cycles(20);
    endtask

    task test_latency();
      int worst;
      wait_cycles(50);
      latency_case("full fragment", 3, 2, HALF_LINES, 0);
      latency_case("one-line phase_last", 4, 5, 1, 1);
      push_fragment(6, 1, 2, 0, 0, 0);
      latency_case("phase_last into an open half", 6, 3, 3, 1);
      push_fragment(8, 0, HALF_LINES - 3, 0, 0, 0);
      latency_case("fragment filling an open half", 8, 6, 3, 0);
      push_fragment(9, 0, HALF_LINES - 3, 0, 0, 0);
      latency_case("fragment crossing into the next half", 9, 4, 5, 1);
      wait_cycles(2000);
      latency_case("one-line phase_last after a long idle", 11, 7, 1, 1);
      for (int offset = 0; offset < 4; offset++) begin
        latency_backlog(0, offset);
        latency_backlog(1, offset);
      end
      wait_cycles(1000);
      latency_case("full fragment after idle", 20, 0, HALF_LINES, 0);
      worst = 0;
      foreach (probe_latency[tag])
        if (probe_latency[tag] > worst)
          worst = int'(probe_latency[tag]);
      $display("FIGURE header_latency_cycles %0d", worst);
      if (worst > 9)
        fail($sformatf("header latency %0d cycles, above 9", worst));
      drain_all();
    endtask

    // waits until msg_out is inside a message and rank_out inside a slot
    task wait_mid_traffic();
      int waited;
      waited = 0;
      while (!(out_in_message && out_index >= 1 && !rank_last_seen) && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 2000)
        fail("traffic never reached the middle of a message on both outputs");
    endtask

    task test_reset_core();
      axi_request request;
      reg_write(ADDR_NODE_ID, 32'h15);
      reg_write(ADDR_AGE_LIMIT, 32'hFF);
      push_fragment(CONTEXTS + 8, 1, 2, 0, 0, 0);
      tx_mode = GEN_WORKLOAD;
      rx_mode = GEN_WORKLOAD;
      msg_out_ready_pct = 80;
      rank_out_ready_pct = 80;
      wait_cycles(400);
      reg_read(ADDR_STATUS, request_data_sink);
      if (!request_data_sink[STATUS_TX_NODE])
        fail("STATUS.tx_node_error not set by a line to node 40");

      // minimum length, mid message on both outputs, with a register read running through it
      wait_mid_traffic();
      request = post_read(ADDR_NODE_ID);
      pulse_reset(1, 0, 4);
      wait_done(request);
      if (request.aborted || request.rdata !== 32'h15)
        fail("NODE_ID read during the core reset did not return 0x15");
      wait_cycles(600);

      wait_mid_traffic();
      pulse_reset(1, 0, 20);
      wait_cycles(600);
      drain_all();

      // closed halves waiting in both queues, and the receive ring full, when the reset falls
      fill_crossed(0, 0, 0);
      rank_out_stop = 1;
      for (int k = 0; k < 20; k++)
        push_rx_legal(pick(0, 31), HALF_LINES, 0);
      wait_cycles(300);
      pulse_reset(1, 0, 4);
      wait_cycles(10);
      rank_out_stop = 0;
      fill_crossed(1, 0, 1);
      fill_crossed(1, 1, 1);
      for (int k = 0; k < 20; k++)
        push_rx_legal(pick(0, 31), pick(1, HALF_LINES), 0);
      drain_all();
      reg_expect(ADDR_NODE_ID, 32'h15);
      reg_expect(ADDR_AGE_LIMIT, 32'hFF);
      reg_write(ADDR_AGE_LIMIT, 32'h0);
    endtask

    task test_reset_ctl();
      axi_request read_request;
      axi_request write_request;
      reg_write(ADDR_NODE_ID, 32'h2A);
      reg_write(ADDR_AGE_LIMIT, 32'hFF);
      push_fragment(50, 3, 1, 1, 0, 0);
      tx_mode = GEN_WORKLOAD;
      rx_mode = GEN_WORKLOAD;
      wait_cycles(300);

      // a read and a write waiting for their ready when the reset falls
      read_request = post_read(ADDR_IDENT);
      read_request.ready_delay = 8;
      write_request = post_write(ADDR_NODE_ID, 32'h2B);
      write_request.ready_delay = 8;
      wait_cycles(8);
      pulse_reset(0, 1, 8);
      begin
        axi_request first;
        first = post_read(ADDR_NODE_ID);
        wait_done(first);
        if (first.rdata !== 32'h0)
          fail($sformatf("NODE_ID reads %08h after the control reset", first.rdata));
      end
      reg_expect(ADDR_AGE_LIMIT, 32'h0);
      wait_cycles(500);

      // write address offered without its data when the reset falls
      write_request = post_write(ADDR_AGE_LIMIT, 32'h33);
      write_request.data_delay = 40;
      wait_cycles(10);
      pulse_reset(0, 1, 30);
      begin
        axi_request first;
        first = post_write(ADDR_NODE_ID, 32'h07);
        wait_done(first);
        if (first.aborted || first.resp !== RESP_OKAY)
          fail("first write after the control reset failed");
      end
      reg_expect(ADDR_AGE_LIMIT, 32'h0);
      reg_expect(ADDR_NODE_ID, 32'h07);
      wait_cycles(400);
      drain_all();
      reg_expect(ADDR_STATUS, 32'h1);
    endtask

    task reset_kind(int kind, int length);
      pulse_reset(kind != 1, kind != 0, length);
    endtask

    task test_reset_both();
      axi_request write_request;
      axi_request read_request;
      logic [31:0] value;
      int lengths[3];
      lengths[0] = 4;
      lengths[1] = 8;
      lengths[2] = 24;

      for (int kind = 0; kind < 3; kind++) begin
        tx_mode = GEN_RANDOM;
        rx_mode = GEN_RANDOM;
        msg_out_ready_pct = 70;
        rank_out_ready_pct = 70;
        wait_cycles(pick(100, 300));
        reset_kind(kind, lengths[kind]);
        wait_cycles(40);
        reg_write(ADDR_NODE_ID, 32'(pick(0, 63)));
        wait_cycles(300);
        drain_all();
      end

      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < 8; offset++) begin
          tx_mode = GEN_RANDOM;
          rx_mode = GEN_RANDOM;
          wait_cycles(pick(20, 60));
          value = 32'(pick(1, 63));
          align_ctl();
          write_request = post_write(ADDR_NODE_ID, value);
          write_request.ready_delay = offset % 3;
          read_request = post_read(ADDR_COUNTER + 4 * TX_LINES_IN, CHECK_NONE);
          wait_cycles(offset);
          reset_kind(kind, lengths[kind]);
          wait_done(write_request);
          wait_done(read_request);
          if (kind == 0 && (write_request.aborted || write_request.resp !== RESP_OKAY))
            fail("write did not complete through a core reset");
          wait_cycles(30);
          reg_expect(ADDR_NODE_ID, (kind == 0) ? value : 32'h0);
          reg_write(ADDR_NODE_ID, 32'(pick(0, 63)));
          wait_cycles(100);
          drain_all();
        end
      end
    endtask

    // the same order with the first half waiting behind a message stalled at msg_out
    task order_stalled(int node, bit flip);
      int helper[10];
      for (int k = 0; k < 10; k++)
        helper[k] = (node + 1 + k) % CONTEXTS;
      msg_out_stop = 1;
      if (flip)
        open_nodes(helper[9], 1, 0);
      push_fragment(helper[0], 0, HALF_LINES, 0, 0, 0);
      open_nodes(helper[1], 1, 1);
      push_fragment(node, 2, HALF_LINES, 0, 0, 0);
      for (int k = 2; k < 8; k++)
        open_nodes(helper[k], 1, 4);
      push_fragment(node, 6, 1, 1, 0, 0);
      wait_cycles(40);
      msg_out_stop = 0;
      for (int k = 0; k < HALF_LINES - 2; k++)
        for (int j = 3; j < 8; j += 2)
          push_fragment(helper[j], 4, 1, 0, 0, 0);
      drain_tx();
    endtask

    // a node closes a half while a long message flushes from that half's group, then its other half; lines for
    // an open half of the first group keep that group's write queue the more loaded one at the next selection,
    // and delay moves the second close against that selection by whole cycles
    task order_biased(int node, bit flip, int delay);
      if (flip)
        open_nodes((node + 5) % CONTEXTS, 1, 0);
      push_fragment((node + 1) % CONTEXTS, 0, HALF_LINES, 0, 0, 0);
      push_fragment((node + 2) % CONTEXTS, 1, 1, 0, 0, 0);
      push_fragment(node, 2, 1, 1, 0, 0);
      push_fragment(node, 6, 1, 1, 0, 0);
      frag_queue[frag_queue.size() - 1].gap = delay;
      push_fragment((node + 3) % CONTEXTS, 3, HALF_LINES - 1, 0, 0, 0);
      drain_tx();
    endtask

    // a fragment that needs the other half of node 5 while that half is still queued
    task order_crossing(int stall);
      msg_out_stop = 1;
      push_fragment(20, 0, HALF_LINES, 0, 0, 0);
      push_fragment(5, 0, HALF_LINES, 0, 0, 0);
      push_fragment(5, 1, HALF_LINES - 1, 0, 0, 0);
      push_fragment(5, 2, 3, 0, 0, 0);
      push_fragment(6, 2, 2, 1, 0, 0);
      wait_cycles(stall);
      msg_out_stop = 0;
      drain_tx();
    endtask

    task measure_tx(int mode, string figure);
      longint start_cycle;
      longint out_start;
      real pct;
      tx_mode = mode;
      tx_rank = 0;
      tx_node_turn = 0;
      wait_cycles(500);
      start_cycle = cycle;
      out_start = msg_out_lines;
      wait_cycles(2500);
      pct = 100.0 * real'(msg_out_lines - out_start) / real'(cycle - start_cycle);
      print_figure(figure, pct);
      if (pct < 85.0)
        fail($sformatf("%s %0.1f lines per 100 cycles, below 85", figure, pct));
      drain_tx();
    endtask

    task test_order();
      for (int node = 0; node < CONTEXTS; node++) begin
        for (int delay = 0; delay < 2; delay++) begin
          order_biased(node, 0, delay);
          order_biased(node, 1, delay);
        end
        order_stalled(node, 0);
        order_stalled(node, 1);
      end
      for (int stall = 2; stall < 40; stall += 9)
        order_crossing(stall);
      drain_all();

      tx_mode = GEN_HOT;
      tx_gap_pct = 10;
      input_noise = 1;
      for (int round = 0; round < 12; round++) begin
        msg_out_stop = 1;
        wait_cycles(pick(10, 120));
        msg_out_stop = 0;
        msg_out_ready_pct = pick(40, 100);
        wait_cycles(pick(50, 200));
      end
      msg_out_ready_pct = 100;
      tx_gap_pct = 0;
      input_noise = 0;
      drain_all();

      measure_tx(GEN_EVEN, "tx_even_nodes_pct");
      measure_tx(GEN_ONE, "tx_one_node_pct");
      drain_all();
    endtask

    // every line queued at frag_in must be taken while msg_out is stalled
    task expect_accepted(longint lines_start, int expected);
      int waited;
      waited = 0;
      while ((frag_queue.size() > 0 || frag_state != 0) && waited < expected + 300) begin
        @(posedge clk_core);
        waited++;
      end
      if (frag_in_lines - lines_start != expected)
        fail($sformatf("%0d of %0d lines accepted while msg_out stalled, with two free halves for each",
                       frag_in_lines - lines_start, expected));
    endtask

    // one message stalls msg_out, then both halves of every other context fill and must be accepted
    task fill_every_half(int blocker);
      longint lines_start;
      int expected;
      msg_out_stop = 1;
      push_fragment(blocker, 0, HALF_LINES, 0, 0, 0);
      wait_cycles(30);
      lines_start = frag_in_lines;
      expected = 0;
      for (int n = 0; n < CONTEXTS; n++)
        if (n != blocker)
          for (int h = 0; h < 2; h++) begin
            push_fragment(n, (n + h) % RANKS, HALF_LINES, 0, 0, 0);
            expected += HALF_LINES;
          end
      expect_accepted(lines_start, expected);
      msg_out_stop = 0;
      drain_tx();
    endtask

    // both halves of one node close behind a stalled msg_out, a one-line half moves the next opening to the other
    // group, and both halves of every other node follow, so every later half in each queue waits for its partner
    // in the other queue
    task fill_crossed(int blocker, bit flip, bit resume);
      int first;
      int opener;
      int extra;
      longint lines_start;
      int expected;
      first = (blocker + 1) % CONTEXTS;
      opener = (blocker + 2) % CONTEXTS;
      extra = (blocker + 3) % CONTEXTS;
      msg_out_stop = 1;
      push_fragment(blocker, 0, HALF_LINES, 0, 0, 0);
      wait_cycles(30);
      lines_start = frag_in_lines;
      expected = 2 * HALF_LINES + 1;
      if (flip) begin
        open_nodes(extra, 1, 0);
        expected++;
      end
      push_fragment(first, 1, HALF_LINES, 0, 0, 0);
      push_fragment(first, 2, HALF_LINES, 0, 0, 0);
      open_nodes(opener, 1, 3);
      for (int n = 0; n < CONTEXTS; n++)
        if (n != blocker && n != first && n != opener && n != extra) begin
          push_fragment(n, (n + 4) % RANKS, HALF_LINES, 0, 0, 0);
          push_fragment(n, (n + 5) % RANKS, HALF_LINES, 0, 0, 0);
          expected += 2 * HALF_LINES;
        end
      expect_accepted(lines_start, expected);
      wait_cycles(20);
      if (resume) begin
        msg_out_stop = 0;
        drain_tx();
      end
    endtask

    // six uses of every context, each with ranks that the previous uses did not have
    task test_reuse();
      fill_every_half(5);
      fill_every_half(26);
      for (int blocker = 0; blocker < CONTEXTS; blocker += 16) begin
        fill_crossed(blocker, 0, 1);
        fill_crossed(blocker, 1, 1);
      end
      msg_out_ready_pct = 90;
      for (int round = 0; round < 6; round++) begin
        for (int n = 0; n < CONTEXTS; n++) begin
          int base;
          base = (n + 3 * round) % RANKS;
          case (round % 3)
            0: push_fragment(n, base, HALF_LINES, 0, 0, 0);
            1: begin
              push_fragment(n, (base + 1) % RANKS, 2, 0, 0, 0);
              push_fragment(n, (base + 2) % RANKS, 1, 1, 0, 0);
            end
            default: begin
              push_fragment(n, (base + 5) % RANKS, 3, 0, 0, 0);
              push_fragment(n, (base + 6) % RANKS, 2, 0, 0, 0);
              push_fragment(n, (base + 7) % RANKS, 3, 0, 0, 0);
            end
          endcase
        end
        wait_cycles(150);
      end
      drain_all();
    endtask

    task fault_round(int kind);
      logic [31:0] status;
      rank_out_ready_pct = 70;
      for (int k = 0; k < 3; k++) begin
        push_rx_legal(pick(0, 31), pick(1, HALF_LINES), 20);
        push_rx_fault(kind, pick(0, 31));
      end
      push_rx_legal(pick(0, 31), pick(1, HALF_LINES), 0);
      drain_rx();
      wait_cycles(50);
      check_registers();
      reg_write(ADDR_STATUS, 32'hF);
      reg_expect(ADDR_STATUS, 32'h0);
    endtask

    task test_rx_mix();
      int offset[RANKS];
      int length[RANKS];
      int accepted;
      longint lines_before;

      rx_mode = GEN_MIX;
      rank_out_ready_pct = 60;
      wait_cycles(1500);
      drain_rx();

      // several sources with one slot layout
      legal_slots(HALF_LINES, offset, length);
      for (int k = 0; k < 12; k++)
        push_rx(rx_header((k % 3) * 13 + 2, HALF_LINES, offset, length), 6'((k % 3) * 13 + 2), HALF_LINES, 10);
      drain_rx();

      for (int kind = 0; kind <= 6; kind++)
        fault_round(kind);

      // ring fills behind a stalled rank_out
      lines_before = msg_in_lines;
      rank_out_stop = 1;
      for (int k = 0; k < 40; k++)
        push_rx_legal(pick(0, 31), HALF_LINES, 0);
      wait_cycles(400);
      accepted = int'(msg_in_lines - lines_before);
      if (accepted < 128 || accepted > 170)
        fail($sformatf("%0d lines accepted at msg_in behind a stalled rank_out, expected the 128-line ring", accepted));
      rank_out_stop = 0;
      drain_rx();

      rx_mode = GEN_RANDOM;
      rx_error_pct = 20;
      rx_gap_pct = 20;
      wait_cycles(1500);
      drain_all();
    endtask

    task test_regs();
      logic [31:0] data;
      axi_request write_request;
      axi_request read_request;
      axi_request first;
      axi_request second;
      int result[17];
      longint write_edge;

      // age close deadlines
      age_top_limits();
      age_limit_raised();

      // identity, reset values, byte strobes, unused bits
      reg_expect(ADDR_IDENT, {16'h0001, 8'(HALF_LINES), 8'(CONTEXTS)});
      reg_write(ADDR_NODE_ID, 32'hFFFF_FFE5);
      reg_expect(ADDR_NODE_ID, 32'h25);
      reg_write(ADDR_NODE_ID, 32'h0000_0011, 4'b1110);
      reg_expect(ADDR_NODE_ID, 32'h25);
      reg_write(ADDR_NODE_ID, 32'h0000_0011, 4'b0000);
      reg_expect(ADDR_NODE_ID, 32'h25);
      reg_write(ADDR_NODE_ID, 32'h1234_5609, 4'b0001);
      reg_expect(ADDR_NODE_ID, 32'h09);
      reg_write(ADDR_AGE_LIMIT, 32'h0000_01C3);
      reg_expect(ADDR_AGE_LIMIT, 32'hC3);
      reg_write(ADDR_AGE_LIMIT, 32'h0000_0044, 4'b1110);
      reg_expect(ADDR_AGE_LIMIT, 32'hC3);
      reg_write(ADDR_AGE_LIMIT, 32'h0);
      reg_write(12'h006, 32'h1A);
      reg_expect(12'h007, 32'h1A);
      reg_write(ADDR_IDENT, 32'hFFFF_FFFF);
      reg_expect(ADDR_IDENT, {16'h0001, 8'(HALF_LINES), 8'(CONTEXTS)});
      for (int c = 0; c < COUNTERS; c++)
        reg_write(12'(ADDR_COUNTER + 4 * c), 32'hFFFF_FFFF);
      check_registers();

      // unmapped addresses
      reg_write(12'h034, 32'hFFFF_FFFF);
      reg_write(12'h404, 32'h3F);
      reg_write(12'h808, 32'h7F);
      reg_write(12'hFFC, 32'h1);
      reg_read(12'h034, data);
      reg_read(12'h100, data);
      reg_read(12'h404, data);
      reg_read(12'h80C, data);
      reg_read(12'hFFC, data);
      reg_expect(ADDR_NODE_ID, 32'h1A);
      reg_expect(ADDR_AGE_LIMIT, 32'h0);

      // address before data, data before address
      write_request = post_write(ADDR_NODE_ID, 32'h2C);
      write_request.data_delay = 3;
      wait_done(write_request);
      write_request = post_write(ADDR_AGE_LIMIT, 32'h0);
      write_request.address_delay = 4;
      wait_done(write_request);
      reg_expect(ADDR_NODE_ID, 32'h2C);

      // a second write or read waits while a response is held
      first = post_write(ADDR_NODE_ID, 32'h31);
      first.ready_delay = 5;
      second = post_write(ADDR_NODE_ID, 32'h32);
      second.overlap = 1;
      wait_done(second);
      if (second.accept_edge < first.response_edge)
        fail("second write accepted before the first response was taken");
      first = post_read(ADDR_NODE_ID);
      first.ready_delay = 5;
      second = post_read(ADDR_IDENT);
      second.overlap = 1;
      wait_done(second);
      if (second.accept_edge < first.response_edge)
        fail("second read accepted before the first read data was taken");
      reg_expect(ADDR_NODE_ID, 32'h32);

      // read and write of one register in one cycle
      align_ctl();
      write_request = post_write(ADDR_NODE_ID, 32'h0B);
      read_request = post_read(ADDR_NODE_ID);
      wait_done(write_request);
      wait_done(read_request);
      if (write_request.accept_edge != read_request.accept_edge)
        fail("read and write offered together were not accepted in one cycle");
      if (read_request.rdata !== 32'h32)
        fail($sformatf("read in the cycle of a write returned %08h, expected the old value 32", read_request.rdata));
      reg_expect(ADDR_NODE_ID, 32'h0B);

      // no hold under sparse traffic
      for (int k = 0; k < 40; k++)
        push_fragment(k % CONTEXTS, pick(0, RANKS - 1), pick(1, HALF_LINES), chance(50), 100, 0);
      while (frag_queue.size() > 0 || frag_state != 0)
        @(posedge clk_core);
      wait_cycles(8);
      reg_expect(ADDR_COUNTER + 4 * TX_HOLD_CYCLES, 32'h0);
      drain_tx();

      // counters read while they increment
      tx_mode = GEN_WORKLOAD;
      rx_mode = GEN_WORKLOAD;
      wait_cycles(200);
      for (int k = 0; k < 24; k++) begin
        reg_read(12'(ADDR_COUNTER + 4 * (k % 7)), data);
        wait_cycles(k % 5);
      end
      drain_all();

      // a permanent hold counts one per cycle
      msg_out_stop = 1;
      frag_stall_first = NEVER;
      push_fragment(9, 0, 6 * HALF_LINES, 0, 0, 0);
      wait_cycles(200);
      first = post_read(ADDR_COUNTER + 4 * TX_HOLD_CYCLES);
      second = post_read(ADDR_COUNTER + 4 * TX_HOLD_CYCLES);
      wait_done(second);
      if (frag_stall_first == NEVER)
        fail("frag_in never stalled behind a stalled msg_out");
      else if (longint'(first.rdata) < first.accept_edge - frag_stall_first - 2)
        fail($sformatf("TX_HOLD_CYCLES %0d, frag_in stalled from %0d cycles before", first.rdata,
                       first.accept_edge - frag_stall_first));
      if (longint'(second.rdata - first.rdata) != second.accept_edge - first.accept_edge)
        fail($sformatf("TX_HOLD_CYCLES rose %0d in %0d cycles of hold", second.rdata - first.rdata,
                       second.accept_edge - first.accept_edge));
      msg_out_stop = 0;
      drain_all();

      // STATUS set by an event near the cycle of its clearing write
      for (int k = -8; k <= 8; k++) begin
        longint event_edge;
        align_ctl();
        write_edge = cycle + 1 + 11;
        event_edge = write_edge + k;
        while (cycle + 1 < write_edge || cycle + 1 < event_edge) begin
          if (cycle + 1 == write_edge - 1)
            void'(post_write(ADDR_STATUS, 32'h1));
          if (cycle + 1 == event_edge - 1)
            push_fragment(CONTEXTS + (k + 8) % (64 - CONTEXTS), 0, 1, 0, 0, 0);
          @(posedge clk_core);
        end
        wait_cycles(40);
        reg_read(ADDR_STATUS, data, CHECK_NONE);
        result[k + 8] = int'(data[STATUS_TX_NODE]);
        reg_write(ADDR_STATUS, 32'h1);
        model.status[STATUS_TX_NODE] = 1'b0;
        wait_cycles(10);
      end
      for (int k = 1; k < 17; k++)
        if (result[k] < result[k - 1])
          fail("STATUS.tx_node_error cleared by a write that came before its event");
      if (result[0] != 0 || result[16] != 1)
        fail($sformatf("STATUS.tx_node_error around a clearing write: first %0d last %0d", result[0], result[16]));
      check_registers();

      // age closes
      age_test();

      check_registers();
    endtask

    task age_burst(int limit, int lines);
      int node;
      int remaining;
      node = pick(0, CONTEXTS - 1);
      remaining = lines;
      while (remaining > 0) begin
        int length;
        length = pick(1, remaining);
        push_fragment(node, pick(0, RANKS - 1), length, 0, 0, 0);
        remaining -= length;
      end
      wait_cycles(16 * limit + CONTEXTS + 80);
      if (model.tx_open() > 0)
        fail($sformatf("burst to node %0d still open %0d cycles after it with AGE_LIMIT %0d", node,
                       16 * limit + CONTEXTS + 80, limit));
    endtask

    task age_spread(int limit, int first);
      int saved;
      saved = age_slack;
      age_slack = 10 + (HALF_LINES + 1) * CONTEXTS / 4;
      for (int n = first; n < CONTEXTS; n += 4)
        push_fragment(n, n % RANKS, pick(1, 3), 0, 0, 0);
      wait_cycles(16 * limit + CONTEXTS + 8 + age_slack + 40);
      if (model.tx_open() > 0)
        fail($sformatf("%0d halves still open after their age window with AGE_LIMIT %0d", model.tx_open(), limit));
      age_slack = saved;
    endtask

    task age_test();
      logic [31:0] data;
      longint write_edge;
      axi_request request;

      // age off: an open half stays open
      push_fragment(12, 3, 2, 0, 0, 0);
      wait_cycles(1200);
      if (model.closed[12].size() > 0)
        fail("half closed with AGE_LIMIT 0");

      // limit written while a half is open applies to it at the next check
      age_expected = 1;
      age_window_low = cycle + 1;
      age_window_high = cycle + 8 + 16 + CONTEXTS + 8 + 2 * age_slack;
      request = post_write(ADDR_AGE_LIMIT, 32'd3);
      wait_done(request);
      wait_cycles(200);
      if (model.tx_open() > 0)
        fail("open half did not close after AGE_LIMIT was set");
      age_window_low = -1;

      age_check_limit = 3;
      for (int k = 0; k < 4; k++)
        age_burst(3, pick(1, HALF_LINES - 1));

      // every context ages, eight at a time, so headers may queue behind each other
      request = post_write(ADDR_AGE_LIMIT, 32'd4);
      wait_done(request);
      age_check_limit = 4;
      for (int first = 0; first < 4; first++)
        age_spread(4, first);

      request = post_write(ADDR_AGE_LIMIT, 32'd1);
      wait_done(request);
      age_check_limit = 1;
      for (int k = 0; k < 3; k++)
        age_burst(1, 1);

      request = post_write(ADDR_AGE_LIMIT, 32'd6);
      wait_done(request);
      age_check_limit = 6;
      for (int k = 0; k < 3; k++)
        age_burst(6, pick(1, HALF_LINES - 1));

      // a phase end ahead of the age
      push_fragment(17, 2, 3, 1, 0, 0);
      wait_cycles(200);

      reg_write(ADDR_AGE_LIMIT, 32'd0);
      wait_cycles(20);
      age_expected = 0;
      if (age_seen < 11 + CONTEXTS)
        fail($sformatf("only %0d age closes seen", age_seen));
      check_registers();

      // lines to nodes beyond CONTEXTS
      for (int k = 0; k < 6; k++)
        push_fragment(CONTEXTS + pick(0, 63 - CONTEXTS), pick(0, RANKS - 1), pick(1, 3), chance(50), 0, 0);
      push_fragment(63, 0, 2, 1, 0, 0);
      push_fragment(3, 1, 2, 1, 0, 0);
      drain_tx();
      wait_cycles(40);
      reg_read(ADDR_STATUS, data);
      if (!data[STATUS_TX_NODE])
        fail("STATUS.tx_node_error not set");
      check_registers();
    endtask

    // one line per node, the first 16 cycles after the call and the others 1 to 7 cycles apart
    task send_age_lines(int nodes[$]);
      int waited;
      foreach (nodes[k]) begin
        push_fragment(nodes[k], pick(0, RANKS - 1), 1, 0, 0, 0);
        frag_queue[frag_queue.size() - 1].gap = (k == 0) ? 15 : pick(0, 6);
      end
      waited = 0;
      while ((frag_queue.size() > 0 || frag_state != 0) && waited < 400) begin
        @(posedge clk_core);
        waited++;
      end
      foreach (nodes[k])
        if (model.filling[nodes[k]] == null)
          fail($sformatf("one-line half of node %0d not accepted", nodes[k]));
    endtask

    // window in cycles after the line that opened each node's half
    function void watch_age(int nodes[$], longint low, longint high);
      foreach (nodes[k]) begin
        int n;
        n = nodes[k];
        if (model.filling[n] != null) begin
          age_line[n] = model.filling[n].first_cycle;
          age_from[n] = age_line[n] + low;
          age_until[n] = age_line[n] + high;
        end
      end
    endfunction

    // every watched half must have closed by age once the last deadline has passed
    task judge_age(string name, int nodes[$]);
      longint last;
      longint earliest;
      longint latest;
      bit waiting;
      int missed;

      last = 0;
      foreach (nodes[k])
        if (age_until[nodes[k]] > last)
          last = age_until[nodes[k]];
      // headers of halves that age out together queue at msg_out, two lines each
      last += 2 * nodes.size();
      do begin
        @(posedge clk_core);
        waiting = 0;
        foreach (nodes[k])
          if (!age_header.exists(nodes[k]))
            waiting = 1;
      end while (waiting && now < last);

      missed = 0;
      earliest = NEVER;
      latest = 0;
      foreach (nodes[k]) begin
        int n;
        longint elapsed;
        n = nodes[k];
        if (!age_header.exists(n)) begin
          $display("age %s: node %0d still open at cycle %0d, %0d cycles after its line, due by cycle %0d", name, n,
                   now, now - age_line[n], age_until[n]);
          missed++;
        end else begin
          elapsed = age_header[n] - age_line[n];
          if (elapsed < earliest)
            earliest = elapsed;
          if (elapsed > latest)
            latest = elapsed;
          // a header may wait behind the lines that msg_out carried just before it
          if (age_header[n] < age_from[n] || age_header[n] - age_queued[n] > age_until[n]) begin
            $display("age %s: node %0d header at cycle %0d, %0d after its line, %0d queued, expected %0d to %0d", name,
                     n, age_header[n], elapsed, age_queued[n], age_from[n], age_until[n]);
            missed++;
          end
        end
      end
      if (missed > 0)
        fail($sformatf("age %s: %0d of %0d halves outside their age window", name, missed, nodes.size()));
      else
        $display("age %s: every half closed in its window, headers %0d to %0d cycles after the lines", name,
                 earliest, latest);
    endtask

    task end_age_watch();
      reg_write(ADDR_AGE_LIMIT, 32'd0);
      age_expected = 0;
      drain_tx();
      age_line.delete();
      age_from.delete();
      age_until.delete();
      age_header.delete();
      age_queued.delete();
    endtask

    // halves under AGE_LIMIT 254, then under 255 on other nodes, sharing one wait
    task age_top_limits();
      int order[CONTEXTS];
      int count;
      int nodes_254[$];
      int nodes_255[$];

      for (int n = 0; n < CONTEXTS; n++)
        order[n] = n;
      for (int n = CONTEXTS - 1; n > 0; n--) begin
        int j;
        int t;
        j = pick(0, n);
        t = order[n];
        order[n] = order[j];
        order[j] = t;
      end

      // two sets of distinct nodes, 16 each where the contexts allow
      count = (CONTEXTS < 32) ? CONTEXTS / 2 : 16;
      for (int k = 0; k < count; k++) begin
        nodes_254.push_back(order[k]);
        nodes_255.push_back(order[count + k]);
      end

      age_expected = 1;
      reg_write(ADDR_AGE_LIMIT, 32'd254);
      send_age_lines(nodes_254);
      watch_age(nodes_254, 16 * 253, 16 * 254 + CONTEXTS + 8 + age_slack);

      // Open the second set late enough to be under 253 ticks old when the limit rises to 255, so that none
      // of it may close under 254 and its window stays the one of 255.
      wait_cycles(CONTEXTS + 120);
      send_age_lines(nodes_255);
      watch_age(nodes_255, 16 * 254, 16 * 255 + CONTEXTS + 8 + age_slack);

      judge_age("AGE_LIMIT 254", nodes_254);
      reg_write(ADDR_AGE_LIMIT, 32'd255);
      judge_age("AGE_LIMIT 255", nodes_255);
      end_age_watch();
    endtask

    // a half left open for 280 ticks with age closing off closes at the next age check after a limit of 100
    task age_limit_raised();
      int nodes[$];
      longint line;
      axi_request request;

      nodes.push_back(pick(0, CONTEXTS - 1));
      send_age_lines(nodes);
      line = (model.filling[nodes[0]] != null) ? model.filling[nodes[0]].first_cycle : now;
      while (now < line + 4491)
        @(posedge clk_core);

      age_expected = 1;
      age_line[nodes[0]] = line;
      age_from[nodes[0]] = now + 1;
      age_until[nodes[0]] = NEVER;
      request = post_write(ADDR_AGE_LIMIT, 32'd100);
      wait_done(request);
      age_from[nodes[0]] = request.accept_edge + 1;
      age_until[nodes[0]] = request.accept_edge + CONTEXTS + 8 + age_slack;
      judge_age("AGE_LIMIT raised to 100", nodes);
      if (age_header.exists(nodes[0]))
        $display("age AGE_LIMIT raised to 100: header %0d cycles after the write", age_header[nodes[0]]
                 - request.accept_edge);
      end_age_watch();
    endtask

    task test_idle_burst();
      wait_cycles(3000);
      latency_case("first line after idle", 14, 3, 1, 1);
      tx_mode = GEN_WORKLOAD;
      rx_mode = GEN_WORKLOAD;
      wait_cycles(300);
      drain_all();

      // traffic waiting at the ports when the core reset ends
      wait_cycles(1500);
      push_rx_legal(4, 3, 0);
      wait_cycles(1);
      push_fragment(15, 6, 1, 1, 0, 0);
      pulse_reset(1, 0, 4);
      wait_cycles(1);
      push_fragment(16, 2, 2, 1, 0, 0);
      push_rx_legal(5, 2, 0);
      wait_cycles(100);
      drain_all();

      // register access waiting when the control reset ends
      wait_cycles(1000);
      pulse_reset(0, 1, 8);
      reg_expect(ADDR_IDENT, {16'h0001, 8'(HALF_LINES), 8'(CONTEXTS)});

      // both resets, then a burst that starts on the receive side
      pulse_reset(1, 1, 24);
      push_rx_legal(6, HALF_LINES, 0);
      push_fragment(17, 1, 1, 1, 0, 0);
      wait_cycles(1);
      tx_mode = GEN_WORKLOAD;
      rx_mode = GEN_WORKLOAD;
      wait_cycles(300);
      drain_all();
      scan_clock_check();
    endtask

    // scan_mode gives clk_ctl the hub clock, so ctl_phase toggles at every clk_scan edge; the check stops the
    // monitors, because every register then runs on clk_scan, and a combined reset restores the state after it
    task scan_clock_check();
      int waited;
      started = 0;
      scan_mode = 1;
      wait_cycles(4);
      scan_pulses = 12;
      waited = 0;
      while (scan_pulses != 0 && waited < 400) begin
        @(posedge clk_core);
        waited++;
      end
      for (int k = 2; k < 12; k++)
        if (scan_phase[k] === scan_phase[k - 1])
          fail($sformatf("ctl_phase did not toggle at clk_scan edge %0d with scan_mode high", k));
      scan_mode = 0;
      wait_cycles(4);
      core_request = 0;
      ctl_request = 0;
      phase_suspend = 1;
      phase_hold = 0;
      out_prev_valid = 0;
      rank_prev_valid = 0;
      b_seen_valid = 0;
      r_seen_valid = 0;
      @(posedge clk_core);
      started = 1;
      wait_cycles(30);
      core_request = 1;
      ctl_request = 1;
      wait_cycles(30);
      reg_expect(ADDR_IDENT, {16'h0001, 8'(HALF_LINES), 8'(CONTEXTS)});
      reg_expect(ADDR_NODE_ID, 32'h0);
      tx_mode = GEN_WORKLOAD;
      rx_mode = GEN_WORKLOAD;
      wait_cycles(200);
      drain_all();
    endtask

    task test_random();
      tx_mode = GEN_RANDOM;
      rx_mode = GEN_RANDOM;
      tx_gap_pct = 20;
      rx_gap_pct = 20;
      tx_error_pct = 2;
      rx_error_pct = 5;
      input_noise = 1;
      for (int phase = 0; phase < 16; phase++) begin
        msg_out_ready_pct = pick(20, 100);
        rank_out_ready_pct = pick(20, 100);
        tx_gap_pct = pick(0, 50);
        rx_gap_pct = pick(0, 50);
        wait_cycles(pick(200, 700));
        if (phase % 5 == 4) begin
          logic [31:0] data;
          reg_write(ADDR_NODE_ID, 32'(pick(0, 63)));
          reg_read(ADDR_COUNTER + 4 * TX_LINES_OUT, data);
        end
      end
      drain_all();
      input_noise = 0;
    endtask

    task run();
      model = new(CONTEXTS);
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      case (test_name)
        "workload": cycle_limit = 20000;
        "idle": cycle_limit = 12000;
        "latency": cycle_limit = 12000;
        "reset_both": cycle_limit = 30000;
        "order": cycle_limit = 40000;
        "random": cycle_limit = 20000;
        "regs": cycle_limit = 25000;
        default: cycle_limit = 15000;
      endcase

      start_up();
      case (test_name)
        "workload": test_workload();
        "idle": test_idle();
        "latency": test_latency();
        "reset_core": test_reset_core();
        "reset_ctl": test_reset_ctl();
        "reset_both": test_reset_both();
        "order": test_order();
        "reuse": test_reuse();
        "rx_mix": test_rx_mix();
        "regs": test_regs();
        "idle_burst": test_idle_burst();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      $display("cycles %0d, lines in %0d/%0d, out %0d/%0d, messages %0d", cycle, frag_in_lines, msg_in_lines,
               msg_out_lines, rank_out_lines, messages_out);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask
  endclass

  alnus_agg_bench bench;

  // clock
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // clk_scan runs at 100 MHz only when the bench asks for pulses
  initial begin
    int pulses;
    @(posedge clk_core);
    forever begin
      @(posedge clk_core);
      pulses = bench.scan_pulses;
      if (pulses > 0) begin
        for (int k = 0; k < pulses; k++) begin
          #(4.0);
          bench.scan_phase[k] = ctl_phase;
          #(1.0) clk_scan = 1'b1;
          #(5.0) clk_scan = 1'b0;
        end
        bench.scan_pulses = 0;
      end
    end
  end

  // inputs change a quarter period after the edge, outputs are read shortly before the next one
  initial begin
    bench = new();
    fork
      bench.run_generators();
      bench.run_watchdog();
      bench.run();
    join_none
    @(posedge clk_core);
    forever begin
      #(period_ns * 0.25);
      bench.drive();
      rst_core_n = bench.rst_core_n;
      rst_ctl_n = bench.rst_ctl_n;
      frag_in_tdata = bench.frag_in_tdata;
      frag_in_tvalid = bench.frag_in_tvalid;
      frag_in_tlast = bench.frag_in_tlast;
      frag_in_tuser = bench.frag_in_tuser;
      msg_out_tready = bench.msg_out_tready;
      msg_in_tdata = bench.msg_in_tdata;
      msg_in_tvalid = bench.msg_in_tvalid;
      msg_in_tlast = bench.msg_in_tlast;
      msg_in_tuser = bench.msg_in_tuser;
      rank_out_tready = bench.rank_out_tready;
      axil_awaddr = bench.axil_awaddr;
      axil_awvalid = bench.axil_awvalid;
      axil_wdata = bench.axil_wdata;
      axil_wstrb = bench.axil_wstrb;
      axil_wvalid = bench.axil_wvalid;
      axil_bready = bench.axil_bready;
      axil_araddr = bench.axil_araddr;
      axil_arvalid = bench.axil_arvalid;
      axil_rready = bench.axil_rready;
      scan_mode = bench.scan_mode;
      #(period_ns * 0.55);
      bench.sample();
      @(posedge clk_core);
    end
  end

endmodule
