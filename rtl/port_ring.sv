// ============================================================================
// port_ring.sv : partition ring node and registers
// ============================================================================

module port_ring
  import cqf_pkg::*;
#(
  parameter int STREAM_ENTRIES = 16,
  parameter int INDEX_W        = 5
) (
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // Ring
  input  logic                        ring_in_valid,
  input  logic [15:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic [15:0]                 ring_out_data,

  // Stream table commit, to port_classify
  output logic                        stream_write,
  output logic [INDEX_W-1:0]          stream_index,
  output logic [47:0]                 stream_da,
  output logic [11:0]                 stream_vlan,
  output logic [2:0]                  stream_egress,
  output logic                        stream_valid,
  output logic [23:0]                 stream_budget,

  // Stream table read, from port_classify
  output logic [INDEX_W-1:0]          stream_read_index,
  input  logic [47:0]                 stream_read_da,
  input  logic [11:0]                 stream_read_vlan,
  input  logic [2:0]                  stream_read_egress,
  input  logic                        stream_read_valid,
  input  logic [23:0]                 stream_read_budget,

  // Status
  input  logic                        rx_side_in_reset,
  input  logic                        tx_side_in_reset,

  // Counter events
  input  logic                        ev_rx_frame,
  input  logic                        ev_fwd_frame,
  input  logic                        ev_drop_no_match,
  input  logic                        ev_drop_mac_error,
  input  logic                        ev_drop_over_budget,
  input  logic                        ev_drop_truncated,
  input  logic                        ev_tx_frame,
  input  logic                        ev_drop_tag,
  input  logic                        ev_drop_tx_reset
);

  localparam logic [31:0] PARTITION_ID = 32'h43515001;
  localparam int          COUNTERS     = 9;

  // --------------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------------

  logic        access;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        done;
  logic [1:0]  done_status;
  logic [31:0] done_data;

  cqf_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .done           (done),
    .done_status    (done_status),
    .done_data      (done_data)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic                id_select;
  logic                info_select;
  logic [COUNTERS-1:0] counter_select;
  logic                stream_select;
  logic [1:0]          stream_word;
  logic                stream_address;

  assign stream_address = access_address[15:8] == 8'h01 && 32'(access_address[7:2]) < STREAM_ENTRIES;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done           <= 1'b0;
      id_select      <= 1'b0;
      info_select    <= 1'b0;
      counter_select <= '0;
      stream_select  <= 1'b0;
    end else begin
      done          <= access;
      id_select     <= access && access_address == 16'h0000;
      info_select   <= access && access_address == 16'h0001;
      stream_select <= access && stream_address;
      for (int c = 0; c < COUNTERS; c++) begin
        counter_select[c] <= access && access_address == 16'h0010 + 16'(c);
      end
    end
  end

  // The entry index goes straight to the stream table, whose read data
  // returns in the next cycle.
  always_ff @(posedge core_clk) begin
    if (access) begin
      stream_word       <= access_address[1:0];
      stream_read_index <= access_address[2 +: INDEX_W];
    end
  end

  // --------------------------------------------------------------------------
  // Stream entry staging and commit
  // --------------------------------------------------------------------------

  logic stream_access_write;

  assign stream_access_write = stream_select && access_write;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stream_da     <= 48'd0;
      stream_vlan   <= 12'd0;
      stream_egress <= 3'd0;
      stream_valid  <= 1'b0;
    end else if (stream_access_write) begin
      case (stream_word)
        2'd0: stream_da[31:0] <= access_data;
        2'd1: stream_da[47:32] <= access_data[15:0];
        2'd2: begin
          stream_vlan   <= access_data[11:0];
          stream_egress <= access_data[18:16];
          stream_valid  <= access_data[31];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stream_write <= 1'b0;
    end else begin
      stream_write <= stream_access_write && stream_word == 2'd3;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stream_access_write && stream_word == 2'd3) begin
      stream_index  <= stream_read_index;
      stream_budget <= access_data[23:0];
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [COUNTERS-1:0]       counter_event;
  logic [COUNTERS-1:0][31:0] counter_value;

  assign counter_event = {
    ev_drop_tx_reset,
    ev_drop_tag,
    ev_tx_frame,
    ev_drop_truncated,
    ev_drop_over_budget,
    ev_drop_mac_error,
    ev_drop_no_match,
    ev_fwd_frame,
    ev_rx_frame
  };

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    cqf_ring_counter u_counter (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .event_valid (counter_event[c]),
      .amount      (1'b1),
      .count       (counter_value[c])
    );
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  logic [31:0] port_info;
  logic [31:0] stream_read_word;

  assign port_info = {22'd0, tx_side_in_reset, rx_side_in_reset, 2'd0, 6'(STREAM_ENTRIES)};

  always_comb begin
    case (stream_word)
      2'd0:    stream_read_word = stream_read_da[31:0];
      2'd1:    stream_read_word = {16'd0, stream_read_da[47:32]};
      2'd2:    stream_read_word = {stream_read_valid, 12'd0, stream_read_egress, 4'd0, stream_read_vlan};
      default: stream_read_word = {8'd0, stream_read_budget};
    endcase
  end

  assign done_status = (id_select || info_select || stream_select || counter_select != '0) ? RING_OK : RING_BAD_ADDR;

  always_comb begin
    done_data = '0;
    if (id_select) begin
      done_data = done_data | PARTITION_ID;
    end
    if (info_select) begin
      done_data = done_data | port_info;
    end
    if (stream_select) begin
      done_data = done_data | stream_read_word;
    end
    for (int c = 0; c < COUNTERS; c++) begin
      if (counter_select[c]) begin
        done_data = done_data | counter_value[c];
      end
    end
  end

endmodule
