module alnus_regfile #(
  parameter CONTEXTS = 32,
  parameter HALF_LINES = 8
) (
  input clk_ctl,
  input ctl_reset,
  input clk_core,
  input core_reset,
  input phase_reset,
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
  output ctl_phase,
  output [5:0] node_id,
  output [7:0] age_limit,
  output [8:0] age_time,
  input event_tx_line_in,
  input event_tx_message,
  input event_tx_line_out,
  input event_tx_hold,
  input event_tx_node_error,
  input event_age_close,
  input event_rx_message,
  input event_rx_line_in,
  input event_rx_line_out,
  input event_rx_slot_error,
  input event_rx_source_error,
  input event_rx_length_error
);

  // register index, byte address bits 11:2
  localparam [9:0] INDEX_IDENT = 10'd0;
  localparam [9:0] INDEX_NODE_ID = 10'd1;
  localparam [9:0] INDEX_AGE_LIMIT = 10'd2;
  localparam [9:0] INDEX_STATUS = 10'd3;
  localparam [9:0] INDEX_FIRST_COUNTER = 10'd4;
  localparam [9:0] INDEX_LAST = 10'd12;
  localparam COUNTERS = 9;

  localparam [31:0] IDENT = {16'h0001, 8'(HALF_LINES), 8'(CONTEXTS)};
  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  // write channel state
  logic address_held;
  logic [9:0] address_index_held;
  logic data_held;
  logic [31:0] data_word_held;
  logic [3:0] data_strobe_held;
  logic response_valid;
  logic response_error;

  // read channel state
  logic read_valid;
  logic read_error;
  logic [31:0] read_word;

  // control registers
  logic [5:0] node_id_register;
  logic [7:0] age_limit_register;
  logic clear_toggle;
  logic [3:0] clear_mask;
  logic ctl_phase_register;

  // core domain
  logic [31:0] counter [COUNTERS];
  logic [31:0] counter_next [COUNTERS];
  logic [31:0] counter_copy [COUNTERS];
  logic [1:0] counter_step [COUNTERS];
  logic [3:0] status;
  logic [3:0] status_next;
  logic [3:0] status_copy;
  logic phase_seen;
  logic copy_load;
  logic [3:0] status_event;
  logic [3:0] status_event_last;
  logic [3:0] status_clear;
  logic clear_seen;
  logic [3:0] age_prescale;
  logic [8:0] age_time_register;

  logic address_fire;
  logic data_fire;
  logic write_fire;
  logic [9:0] write_index;
  logic [31:0] write_word;
  logic [3:0] write_strobe;
  logic write_error;
  logic read_fire;
  logic [9:0] read_index;
  logic [31:0] read_value;

  // handshake outputs
  assign axil_awready = ~address_held & ~response_valid & ~ctl_reset;
  assign axil_wready = ~data_held & ~response_valid & ~ctl_reset;
  assign axil_bvalid = response_valid & ~ctl_reset;
  assign axil_bresp = response_error ? SLVERR : OKAY;
  assign axil_arready = ~read_valid & ~ctl_reset;
  assign axil_rvalid = read_valid & ~ctl_reset;
  assign axil_rresp = read_error ? SLVERR : OKAY;
  assign axil_rdata = read_word;

  // write
  // The ready outputs cannot wait for both valid inputs, because the 940 ps input and output budgets
  // leave no time for a path through the block. A channel that arrives alone is accepted and held
  // until the other one arrives, and both are taken in one cycle when they come together.
  assign address_fire = axil_awvalid & axil_awready;
  assign data_fire = axil_wvalid & axil_wready;
  assign write_fire = (address_fire | address_held) & (data_fire | data_held);
  assign write_index = address_held ? address_index_held : axil_awaddr[11:2];
  assign write_word = data_held ? data_word_held : axil_wdata;
  assign write_strobe = data_held ? data_strobe_held : axil_wstrb;
  assign write_error = write_index > INDEX_LAST;

  always_ff @(posedge clk_ctl) begin
    address_held <= ~ctl_reset & (address_held | address_fire) & ~write_fire;
    data_held <= ~ctl_reset & (data_held | data_fire) & ~write_fire;
    response_valid <= ~ctl_reset & (write_fire | (response_valid & ~axil_bready));
  end

  always_ff @(posedge clk_ctl) begin
    if (address_fire) begin
      address_index_held <= axil_awaddr[11:2];
    end
    if (data_fire) begin
      data_word_held <= axil_wdata;
      data_strobe_held <= axil_wstrb;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      response_error <= 1'b0;
    end else if (write_fire) begin
      response_error <= write_error;
    end
  end

  // control registers
  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      node_id_register <= 6'd0;
      age_limit_register <= 8'd0;
      clear_toggle <= 1'b0;
      clear_mask <= 4'd0;
    end else if (write_fire && write_strobe[0]) begin
      if (write_index == INDEX_NODE_ID) begin
        node_id_register <= write_word[5:0];
      end
      if (write_index == INDEX_AGE_LIMIT) begin
        age_limit_register <= write_word[7:0];
      end
      if (write_index == INDEX_STATUS) begin
        clear_toggle <= ~clear_toggle;
        clear_mask <= write_word[3:0];
      end
    end
  end

  // read
  assign read_fire = axil_arvalid & axil_arready;
  assign read_index = axil_araddr[11:2];

  always_comb begin
    read_value = 32'd0;
    if (read_index == INDEX_IDENT) begin
      read_value = IDENT;
    end
    if (read_index == INDEX_NODE_ID) begin
      read_value = {26'd0, node_id_register};
    end
    if (read_index == INDEX_AGE_LIMIT) begin
      read_value = {24'd0, age_limit_register};
    end
    if (read_index == INDEX_STATUS) begin
      read_value = {28'd0, status_copy};
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (read_index == INDEX_FIRST_COUNTER + 10'(index)) begin
        read_value = counter_copy[index];
      end
    end
  end

  always_ff @(posedge clk_ctl) begin
    read_valid <= ~ctl_reset & (read_fire | (read_valid & ~axil_rready));
  end

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      read_word <= 32'd0;
      read_error <= 1'b0;
    end else if (read_fire) begin
      read_word <= read_value;
      read_error <= read_index > INDEX_LAST;
    end
  end

  // phase output
  always_ff @(posedge clk_ctl) begin
    ctl_phase_register <= ~phase_reset & ~ctl_phase_register;
  end

  assign ctl_phase = ctl_phase_register;
  assign node_id = node_id_register;
  assign age_limit = age_limit_register;

  // counters in register order from TX_LINES_IN
  assign counter_step[0] = {1'b0, event_tx_line_in};
  assign counter_step[1] = {1'b0, event_tx_message};
  assign counter_step[2] = {1'b0, event_tx_line_out};
  assign counter_step[3] = {1'b0, event_tx_hold};
  assign counter_step[4] = {1'b0, event_rx_message};
  assign counter_step[5] = {1'b0, event_rx_line_in};
  assign counter_step[6] = {1'b0, event_rx_line_out};
  assign counter_step[7] = {1'b0, event_tx_node_error} + {1'b0, event_rx_slot_error};
  assign counter_step[8] = {1'b0, event_age_close};

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_next[index] = counter[index] + {30'd0, counter_step[index]};
    end
  end

  always_ff @(posedge clk_core) begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter[index] <= core_reset ? 32'd0 : counter_next[index];
    end
  end

  // status bits
  // The clear reaches this domain one clk_core cycle after the write edge. Events of the cycle
  // before are kept from it, so the result is that of a clear at the write edge with the set winning.
  assign status_event = {event_rx_length_error, event_rx_source_error, event_rx_slot_error, event_tx_node_error};
  assign status_clear = clear_mask & {4{clear_toggle != clear_seen}} & ~status_event_last;

  assign status_next = status_event | (status & ~status_clear);

  always_ff @(posedge clk_core) begin
    clear_seen <= clear_toggle;
    status_event_last <= core_reset ? 4'd0 : status_event;
    status <= core_reset ? 4'd0 : status_next;
  end

  // read copies
  // The read data register would take a clk_core register from before its edge in silicon and from
  // after it in zero-delay simulation. The copies load only at the clk_core edges between clk_ctl
  // edges, with the value after that edge, so both see the value at the read edge without the
  // increment made there. ctl_phase differs from its last sampled value in exactly those cycles.
  assign copy_load = ctl_phase_register != phase_seen;

  always_ff @(posedge clk_core) begin
    phase_seen <= ctl_phase_register;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_copy[index] <= core_reset ? 32'd0 : (copy_load ? counter_next[index] : counter_copy[index]);
    end
    status_copy <= core_reset ? 4'd0 : (copy_load ? status_next : status_copy);
  end

  // age timebase, one tick every 16 cycles
  always_ff @(posedge clk_core) begin
    age_prescale <= core_reset ? 4'd0 : age_prescale + 4'd1;
    age_time_register <= core_reset ? 9'd0 : age_time_register + {8'd0, age_prescale == 4'd15};
  end

  assign age_time = age_time_register;

endmodule
