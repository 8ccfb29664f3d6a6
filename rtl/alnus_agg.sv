module alnus_agg #(
  parameter CONTEXTS = 32
) (
  input clk_core,
  input clk_scan,
  input rst_core_n,
  input rst_ctl_n,
  input scan_mode,
  input scan_en,
  input [15:0] scan_in,
  output [15:0] scan_out,
  input [511:0] frag_in_tdata,
  input frag_in_tvalid,
  output frag_in_tready,
  input frag_in_tlast,
  input [9:0] frag_in_tuser,
  output [511:0] rank_out_tdata,
  output rank_out_tvalid,
  input rank_out_tready,
  output rank_out_tlast,
  output [16:0] rank_out_tuser,
  output [511:0] msg_out_tdata,
  output msg_out_tvalid,
  input msg_out_tready,
  output msg_out_tlast,
  output [5:0] msg_out_tuser,
  input [511:0] msg_in_tdata,
  input msg_in_tvalid,
  output msg_in_tready,
  input msg_in_tlast,
  input [5:0] msg_in_tuser,
  input [11:0] axil_awaddr,
  input axil_awvalid,
  output axil_awready,
  input [31:0] axil_wdata,
  input [3:0] axil_wstrb,
  input axil_wvalid,
  output axil_wready,
  output [1:0] axil_bresp,
  output axil_bvalid,
  input axil_bready,
  input [11:0] axil_araddr,
  input axil_arvalid,
  output axil_arready,
  output [31:0] axil_rdata,
  output [1:0] axil_rresp,
  output axil_rvalid,
  input axil_rready,
  output ctl_phase
);

  localparam HALF_LINES = 256 / CONTEXTS;
  localparam QUEUE_LINES = HALF_LINES;

  // clocks and resets
  logic clk_root;
  logic clk_div;
  logic clk_ctl;
  logic clk_tx_control;
  logic clk_bank0;
  logic clk_bank1;
  logic clk_rx;
  logic core_reset;
  logic ctl_reset_request;
  logic ctl_reset;
  logic divider_hold;
  logic phase_reset;
  logic enable_tx;
  logic [1:0] enable_bank;
  logic enable_rx;
  logic tx_busy;
  logic [1:0] bank_busy;
  logic rx_busy;

  // control registers
  logic [5:0] node_id;
  logic [7:0] age_limit;
  logic [8:0] age_time;

  // frag_in buffer to classifier
  logic frag_valid;
  logic frag_ready;
  logic [522:0] frag_data;

  // classifier to aggregation control
  logic line_valid;
  logic [CONTEXTS-1:0] line_select;
  logic [5:0] line_node;
  logic [7:0] line_rank;
  logic line_close;
  logic [511:0] line_data;
  logic hold;
  logic classifier_busy;

  // stage register to staging buffer and header store
  logic [1:0] stage_write;
  logic [7:0] stage_address;
  logic stage_generation;
  logic [511:0] stage_data;
  logic [5:0] slot_row;
  logic [63:0] slot_data;
  logic [63:0] slot_mask;

  // flush queues to builder and staging buffer
  logic [1:0] head_valid;
  logic [1:0][5:0] head_node;
  logic [1:0][3:0] head_count;
  logic [1:0][7:0] head_presence;
  logic [1:0] head_generation;
  logic head_older;
  logic [1:0] select;
  logic [1:0] taken;
  logic control_busy;
  logic [1:0] control_bank_busy;

  // staging buffer to builder
  logic room;
  logic [1:0] read_issue;
  logic [1:0] read_last;
  logic [1:0][511:0] channel_data;
  logic [1:0][QUEUE_LINES-1:0] queue_level;
  logic [1:0] staging_busy;
  logic builder_busy;

  // builder to msg_out buffer
  logic message_valid;
  logic [518:0] message_data;
  logic [2:0] message_occupancy;
  logic [518:0] msg_out_data;

  // receive path
  logic msg_valid;
  logic msg_ready;
  logic [518:0] msg_data;
  logic rank_valid;
  logic [511:0] rank_data;
  logic rank_last;
  logic [16:0] rank_user;
  logic [2:0] rank_occupancy;
  logic [529:0] rank_out_data;
  logic splitter_busy;

  // counter events
  logic event_tx_line_in;
  logic event_tx_message;
  logic event_tx_line_out;
  logic event_tx_hold;
  logic event_tx_node_error;
  logic event_age_close;
  logic event_rx_message;
  logic event_rx_line_in;
  logic event_rx_line_out;
  logic event_rx_slot_error;
  logic event_rx_source_error;
  logic event_rx_length_error;

  assign scan_out = 16'd0;

  // clock root, resets and divider
  alnus_clock_mux u_clock_mux_root (
    .clk_func(clk_core),
    .clk_test(clk_scan),
    .select(scan_mode),
    .clk_out(clk_root)
  );

  alnus_reset_sync u_reset_sync_core (
    .clk(clk_root),
    .reset_in(~rst_core_n),
    .reset_out(core_reset)
  );

  alnus_reset_sync u_reset_sync_ctl (
    .clk(clk_root),
    .reset_in(~rst_ctl_n),
    .reset_out(ctl_reset_request)
  );

  alnus_reset_control u_reset_control (
    .clk_core(clk_root),
    .clk_ctl(clk_ctl),
    .core_reset(core_reset),
    .ctl_reset_request(ctl_reset_request),
    .ctl_reset(ctl_reset),
    .divider_hold(divider_hold),
    .phase_reset(phase_reset)
  );

  alnus_clock_divider u_clock_divider (
    .clk(clk_root),
    .hold(divider_hold),
    .clk_div(clk_div)
  );

  alnus_clock_mux u_clock_mux_ctl (
    .clk_func(clk_div),
    .clk_test(clk_root),
    .select(scan_mode),
    .clk_out(clk_ctl)
  );

  // regional gates
  assign tx_busy = classifier_busy | control_busy | builder_busy;
  assign bank_busy = control_bank_busy | staging_busy;
  assign rx_busy = msg_valid | splitter_busy;

  alnus_gate_control u_gate_control (
    .clk(clk_root),
    .core_reset(core_reset),
    .frag_in_tvalid(frag_in_tvalid),
    .msg_in_tvalid(msg_in_tvalid),
    .tx_busy(tx_busy),
    .bank_busy(bank_busy),
    .rx_busy(rx_busy),
    .enable_tx(enable_tx),
    .enable_bank(enable_bank),
    .enable_rx(enable_rx)
  );

  alnus_clock_gate u_cg_tx_control (
    .clk(clk_root),
    .enable(enable_tx),
    .test_enable(scan_en),
    .clk_gated(clk_tx_control)
  );

  alnus_clock_gate u_cg_bank0 (
    .clk(clk_root),
    .enable(enable_bank[0]),
    .test_enable(scan_en),
    .clk_gated(clk_bank0)
  );

  alnus_clock_gate u_cg_bank1 (
    .clk(clk_root),
    .enable(enable_bank[1]),
    .test_enable(scan_en),
    .clk_gated(clk_bank1)
  );

  alnus_clock_gate u_cg_rx (
    .clk(clk_root),
    .enable(enable_rx),
    .test_enable(scan_en),
    .clk_gated(clk_rx)
  );

  // transmit path
  alnus_stream_buffer #(
    .WIDTH(523),
    .DEPTH(2)
  ) u_frag_in_buffer (
    .clk(clk_root),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(frag_in_tvalid),
    .in_ready(frag_in_tready),
    .in_data({frag_in_tuser, frag_in_tlast, frag_in_tdata}),
    .out_valid(frag_valid),
    .out_ready(frag_ready),
    .out_data(frag_data),
    .occupancy()
  );

  alnus_tx_classifier #(
    .CONTEXTS(CONTEXTS)
  ) u_tx_classifier (
    .clk(clk_tx_control),
    .reset(core_reset),
    .in_valid(frag_valid),
    .in_ready(frag_ready),
    .in_data(frag_data[511:0]),
    .in_last(frag_data[512]),
    .in_user(frag_data[522:513]),
    .hold(hold),
    .line_valid(line_valid),
    .line_select(line_select),
    .line_node(line_node),
    .line_rank(line_rank),
    .line_close(line_close),
    .line_data(line_data),
    .busy(classifier_busy),
    .event_node_error(event_tx_node_error)
  );

  alnus_agg_control #(
    .CONTEXTS(CONTEXTS),
    .HALF_LINES(HALF_LINES),
    .QUEUE_LINES(QUEUE_LINES)
  ) u_agg_control (
    .clk(clk_tx_control),
    .reset(core_reset),
    .line_valid(line_valid),
    .line_select(line_select),
    .line_node(line_node),
    .line_rank(line_rank),
    .line_close(line_close),
    .line_data(line_data),
    .hold(hold),
    .queue_level(queue_level),
    .age_time(age_time),
    .age_limit(age_limit),
    .taken(taken),
    .stage_write(stage_write),
    .stage_address(stage_address),
    .stage_generation(stage_generation),
    .stage_data(stage_data),
    .slot_row(slot_row),
    .slot_data(slot_data),
    .slot_mask(slot_mask),
    .head_valid(head_valid),
    .head_node(head_node),
    .head_count(head_count),
    .head_presence(head_presence),
    .head_generation(head_generation),
    .head_older(head_older),
    .busy(control_busy),
    .bank_busy(control_bank_busy),
    .event_hold(event_tx_hold),
    .event_age_close(event_age_close)
  );

  alnus_staging_buffer #(
    .HALF_LINES(HALF_LINES),
    .QUEUE_LINES(QUEUE_LINES)
  ) u_staging_buffer (
    .clk_bank0(clk_bank0),
    .clk_bank1(clk_bank1),
    .reset(core_reset),
    .stage_write(stage_write),
    .stage_address(stage_address),
    .stage_generation(stage_generation),
    .stage_data(stage_data),
    .select(select),
    .head_node(head_node),
    .head_count(head_count),
    .head_generation(head_generation),
    .room(room),
    .read_issue(read_issue),
    .read_last(read_last),
    .channel_data(channel_data),
    .queue_level(queue_level),
    .busy(staging_busy)
  );

  alnus_msg_builder #(
    .QUEUE_LINES(QUEUE_LINES)
  ) u_msg_builder (
    .clk(clk_tx_control),
    .reset(core_reset),
    .head_valid(head_valid),
    .head_node(head_node),
    .head_count(head_count),
    .head_presence(head_presence),
    .head_older(head_older),
    .queue_level(queue_level),
    .occupancy(message_occupancy),
    .node_id(node_id),
    .slot_write(stage_write),
    .slot_row(slot_row),
    .slot_data(slot_data),
    .slot_mask(slot_mask),
    .read_issue(read_issue),
    .read_last(read_last),
    .channel_data(channel_data),
    .select(select),
    .room(room),
    .taken(taken),
    .out_valid(message_valid),
    .out_data(message_data),
    .busy(builder_busy)
  );

  // The builder pushes only with room, so the buffer's in_ready is not needed.
  alnus_stream_buffer #(
    .WIDTH(519),
    .DEPTH(4)
  ) u_msg_out_buffer (
    .clk(clk_root),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(message_valid),
    .in_ready(),
    .in_data(message_data),
    .out_valid(msg_out_tvalid),
    .out_ready(msg_out_tready),
    .out_data(msg_out_data),
    .occupancy(message_occupancy)
  );

  assign msg_out_tdata = msg_out_data[511:0];
  assign msg_out_tlast = msg_out_data[512];
  assign msg_out_tuser = msg_out_data[518:513];

  // receive path
  alnus_stream_buffer #(
    .WIDTH(519),
    .DEPTH(2)
  ) u_msg_in_buffer (
    .clk(clk_root),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(msg_in_tvalid),
    .in_ready(msg_in_tready),
    .in_data({msg_in_tuser, msg_in_tlast, msg_in_tdata}),
    .out_valid(msg_valid),
    .out_ready(msg_ready),
    .out_data(msg_data),
    .occupancy()
  );

  alnus_rx_splitter u_rx_splitter (
    .clk(clk_rx),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(msg_valid),
    .in_ready(msg_ready),
    .in_data(msg_data[511:0]),
    .in_last(msg_data[512]),
    .in_user(msg_data[518:513]),
    .out_valid(rank_valid),
    .out_data(rank_data),
    .out_last(rank_last),
    .out_user(rank_user),
    .out_occupancy(rank_occupancy),
    .busy(splitter_busy),
    .event_slot_error(event_rx_slot_error),
    .event_source_error(event_rx_source_error),
    .event_length_error(event_rx_length_error)
  );

  // The splitter pushes only with room, so the buffer's in_ready is not needed.
  alnus_stream_buffer #(
    .WIDTH(530),
    .DEPTH(4)
  ) u_rank_out_buffer (
    .clk(clk_root),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(rank_valid),
    .in_ready(),
    .in_data({rank_user, rank_last, rank_data}),
    .out_valid(rank_out_tvalid),
    .out_ready(rank_out_tready),
    .out_data(rank_out_data),
    .occupancy(rank_occupancy)
  );

  assign rank_out_tdata = rank_out_data[511:0];
  assign rank_out_tlast = rank_out_data[512];
  assign rank_out_tuser = rank_out_data[529:513];

  // port handshake events
  always_ff @(posedge clk_root) begin
    if (core_reset) begin
      event_tx_line_in <= 1'b0;
      event_tx_line_out <= 1'b0;
      event_tx_message <= 1'b0;
      event_rx_line_in <= 1'b0;
      event_rx_message <= 1'b0;
      event_rx_line_out <= 1'b0;
    end
    else begin
      event_tx_line_in <= frag_in_tvalid & frag_in_tready;
      event_tx_line_out <= msg_out_tvalid & msg_out_tready;
      event_tx_message <= msg_out_tvalid & msg_out_tready & msg_out_tlast;
      event_rx_line_in <= msg_in_tvalid & msg_in_tready;
      event_rx_message <= msg_in_tvalid & msg_in_tready & msg_in_tlast;
      event_rx_line_out <= rank_out_tvalid & rank_out_tready;
    end
  end

  // register file
  alnus_regfile #(
    .CONTEXTS(CONTEXTS),
    .HALF_LINES(HALF_LINES)
  ) u_regfile (
    .clk_ctl(clk_ctl),
    .ctl_reset(ctl_reset),
    .clk_core(clk_root),
    .core_reset(core_reset),
    .phase_reset(phase_reset),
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
    .axil_rready(axil_rready),
    .ctl_phase(ctl_phase),
    .node_id(node_id),
    .age_limit(age_limit),
    .age_time(age_time),
    .event_tx_line_in(event_tx_line_in),
    .event_tx_message(event_tx_message),
    .event_tx_line_out(event_tx_line_out),
    .event_tx_hold(event_tx_hold),
    .event_tx_node_error(event_tx_node_error),
    .event_age_close(event_age_close),
    .event_rx_message(event_rx_message),
    .event_rx_line_in(event_rx_line_in),
    .event_rx_line_out(event_rx_line_out),
    .event_rx_slot_error(event_rx_slot_error),
    .event_rx_source_error(event_rx_source_error),
    .event_rx_length_error(event_rx_length_error)
  );

endmodule
