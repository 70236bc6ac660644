// ============================================================================
// port_classify.sv : stream table match and per-cycle byte budget
// ============================================================================

module port_classify #(
  parameter int STREAM_ENTRIES = 16,
  parameter int INDEX_W        = 5
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  // Cycle schedule, registered
  input  logic               rx_start,

  // Frame from port_rx_parse
  input  logic               frame_start,
  input  logic [47:0]        frame_da,
  input  logic [11:0]        frame_vlan,
  input  logic               header_valid,
  input  logic               frame_end,
  input  logic               end_truncated,
  input  logic               end_error,
  input  logic [10:0]        end_bytes,

  // Stream table commit
  input  logic               stream_write,
  input  logic [INDEX_W-1:0] stream_index,
  input  logic [47:0]        stream_da,
  input  logic [11:0]        stream_vlan,
  input  logic [2:0]         stream_egress,
  input  logic               stream_valid,
  input  logic [23:0]        stream_budget,

  // Stream table read
  input  logic [INDEX_W-1:0] stream_read_index,
  output logic [47:0]        stream_read_da,
  output logic [11:0]        stream_read_vlan,
  output logic [2:0]         stream_read_egress,
  output logic               stream_read_valid,
  output logic [23:0]        stream_read_budget,

  // Verdict to port_pack
  output logic               match_known,
  output logic               match_hit,
  output logic [2:0]         frame_egress,
  output logic               verdict_known,
  output logic               verdict_drop,

  // Counter events
  output logic               ev_fwd_frame,
  output logic               ev_drop_no_match,
  output logic               ev_drop_mac_error,
  output logic               ev_drop_over_budget,
  output logic               ev_drop_truncated
);

  // ==========================================================================
  // Stream table
  // ==========================================================================

  logic [STREAM_ENTRIES-1:0][47:0] table_da;
  logic [STREAM_ENTRIES-1:0][11:0] table_vlan;
  logic [STREAM_ENTRIES-1:0][2:0]  table_egress;
  logic [STREAM_ENTRIES-1:0]       table_valid;
  logic [STREAM_ENTRIES-1:0][23:0] table_budget;

  for (genvar e = 0; e < STREAM_ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic        entry_load;
    logic [47:0] entry_da;
    logic [11:0] entry_vlan;
    logic [2:0]  entry_egress;
    logic        entry_valid;
    logic [23:0] entry_budget;

    assign entry_load = !core_rst_n || (stream_write && stream_index == INDEX_W'(e));

    cqf_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!core_rst_n) begin
        entry_da     <= '0;
        entry_vlan   <= '0;
        entry_egress <= '0;
        entry_valid  <= 1'b0;
        entry_budget <= '0;
      end else begin
        entry_da     <= stream_da;
        entry_vlan   <= stream_vlan;
        entry_egress <= stream_egress;
        entry_valid  <= stream_valid;
        entry_budget <= stream_budget;
      end
    end

    assign table_da[e]     = entry_da;
    assign table_vlan[e]   = entry_vlan;
    assign table_egress[e] = entry_egress;
    assign table_valid[e]  = entry_valid;
    assign table_budget[e] = entry_budget;
  end

  // Read port, unregistered
  always_comb begin
    stream_read_da     = '0;
    stream_read_vlan   = '0;
    stream_read_egress = '0;
    stream_read_valid  = 1'b0;
    stream_read_budget = '0;
    for (int e = 0; e < STREAM_ENTRIES; e++) begin
      if (stream_read_index == INDEX_W'(e)) begin
        stream_read_da     = table_da[e];
        stream_read_vlan   = table_vlan[e];
        stream_read_egress = table_egress[e];
        stream_read_valid  = table_valid[e];
        stream_read_budget = table_budget[e];
      end
    end
  end

  // ==========================================================================
  // Match
  // ==========================================================================

  logic                      compare_pending;
  logic                      select_pending;
  logic [STREAM_ENTRIES-1:0] compare_hits;
  logic [STREAM_ENTRIES-1:0] match_vector;
  logic [STREAM_ENTRIES-1:0] first_hit;
  logic [STREAM_ENTRIES-1:0] stream_select;
  logic [2:0]                select_egress;
  logic [23:0]               select_budget;
  logic [23:0]               frame_budget;

  // Compare per entry
  always_comb begin
    for (int e = 0; e < STREAM_ENTRIES; e++) begin
      compare_hits[e] = table_valid[e] && (table_da[e] == frame_da) && (table_vlan[e] == frame_vlan);
    end
  end

  // A commit in the compare cycle repeats the compare, so the egress port and
  // budget taken in the select cycle belong to the entry that matched.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || frame_start) begin
      compare_pending <= 1'b0;
      select_pending  <= 1'b0;
    end else begin
      compare_pending <= header_valid || (compare_pending && stream_write);
      select_pending  <= compare_pending && !stream_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (compare_pending) begin
      match_vector <= compare_hits;
    end
  end

  // Lowest matching index wins
  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int e = 0; e < STREAM_ENTRIES; e++) begin
      first_hit[e] = match_vector[e] && !lower;
      lower        = lower || match_vector[e];
    end
  end

  always_comb begin
    select_egress = '0;
    select_budget = '0;
    for (int e = 0; e < STREAM_ENTRIES; e++) begin
      select_egress = select_egress | ({3{first_hit[e]}} & table_egress[e]);
      select_budget = select_budget | ({24{first_hit[e]}} & table_budget[e]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || frame_start) begin
      match_known <= 1'b0;
    end else if (select_pending) begin
      match_known <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (select_pending) begin
      match_hit     <= |match_vector;
      stream_select <= first_hit;
      frame_egress  <= select_egress;
      frame_budget  <= select_budget;
    end
  end

  // ==========================================================================
  // Byte counters
  // ==========================================================================

  logic                            parity;
  logic                            parity_next;
  logic                            frame_parity;
  logic                            charge_parity;
  logic                            own_clear;
  logic                            frame_aged;
  logic                            charge_aged;
  logic [STREAM_ENTRIES-1:0][23:0] count_aside;
  logic [23:0]                     count_aged;
  logic [STREAM_ENTRIES-1:0][23:0] count_even;
  logic [STREAM_ENTRIES-1:0][23:0] count_odd;
  logic [23:0]                     count_selected;
  logic                            charge_write;
  logic                            charge_count;
  logic [23:0]                     charge_total;

  assign parity_next = parity ^ rx_start;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= parity_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (frame_start) begin
      frame_parity <= parity_next;
    end
  end

  // A frame whose words span two receive boundaries sees its own cycle's
  // counters cleared for the cycle after next. They are kept aside at that
  // clear, every entry's, because the frame's match may not be known yet,
  // so the frame is still checked against its own cycle. It charges no
  // counter, since that cycle can take no more frames.
  assign own_clear = rx_start && (parity_next == frame_parity);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || frame_start) begin
      frame_aged <= 1'b0;
    end else if (own_clear) begin
      frame_aged <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (own_clear && !frame_aged) begin
      for (int e = 0; e < STREAM_ENTRIES; e++) begin
        count_aside[e] <= frame_parity ? count_odd[e] : count_even[e];
      end
    end
  end

  // Only the counters of the cycle that starts are cleared. A clear wins
  // over a charge to the same counter.
  for (genvar e = 0; e < STREAM_ENTRIES; e++) begin : g_count
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || (rx_start && !parity_next)) begin
        count_even[e] <= '0;
      end else if (charge_count && stream_select[e] && !charge_parity) begin
        count_even[e] <= charge_total;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n || (rx_start && parity_next)) begin
        count_odd[e] <= '0;
      end else if (charge_count && stream_select[e] && charge_parity) begin
        count_odd[e] <= charge_total;
      end
    end
  end

  // ==========================================================================
  // Budget check
  // ==========================================================================

  logic        check_first;
  logic        check_second;
  logic        early_drop;
  logic [23:0] count_first;
  logic [10:0] charge;
  logic [24:0] total;
  logic        over_budget;
  logic        decided;
  logic        decided_drop;

  always_comb begin
    count_selected = '0;
    count_aged     = '0;
    for (int e = 0; e < STREAM_ENTRIES; e++) begin
      count_selected = count_selected | ({24{stream_select[e]}} & (frame_parity ? count_odd[e] : count_even[e]));
      count_aged     = count_aged | ({24{stream_select[e]}} & count_aside[e]);
    end
  end

  // Stage 1: select the count, form the charge (length plus 20)
  assign early_drop = end_truncated || end_error || !match_hit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      check_first  <= 1'b0;
      check_second <= 1'b0;
    end else begin
      check_first  <= frame_end && !early_drop;
      check_second <= check_first;
    end
  end

  always_ff @(posedge core_clk) begin
    if (frame_end) begin
      count_first   <= frame_aged ? count_aged : count_selected;
      charge        <= end_bytes + 11'd21;
      charge_parity <= frame_parity;
    end
  end

  // The frame's counter may also be cleared while the check runs
  always_ff @(posedge core_clk) begin
    if (frame_end) begin
      charge_aged <= frame_aged || own_clear;
    end else if (rx_start && parity_next == charge_parity) begin
      charge_aged <= 1'b1;
    end
  end

  // Stage 2: add and compare
  assign total = {1'b0, count_first} + {14'd0, charge};

  always_ff @(posedge core_clk) begin
    if (check_first) begin
      over_budget  <= total > {1'b0, frame_budget};
      charge_total <= total[23:0];
    end
  end

  // Stage 3: charge the counter and give the verdict
  // A one-word frame starts and ends in the same cycle, so its early verdict
  // takes priority over the clear at frame start.
  assign charge_write = check_second && !over_budget;
  assign charge_count = charge_write && !charge_aged;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      decided      <= 1'b0;
      decided_drop <= 1'b0;
    end else if (frame_end && early_drop) begin
      decided      <= 1'b1;
      decided_drop <= 1'b1;
    end else if (check_second) begin
      decided      <= 1'b1;
      decided_drop <= over_budget;
    end else if (frame_start) begin
      decided      <= 1'b0;
      decided_drop <= 1'b0;
    end
  end

  assign verdict_known = decided || check_second;
  assign verdict_drop  = check_second ? over_budget : decided_drop;

  // ==========================================================================
  // Counter events
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ev_fwd_frame        <= 1'b0;
      ev_drop_no_match    <= 1'b0;
      ev_drop_mac_error   <= 1'b0;
      ev_drop_over_budget <= 1'b0;
      ev_drop_truncated   <= 1'b0;
    end else begin
      ev_fwd_frame        <= charge_write;
      ev_drop_no_match    <= frame_end && !end_truncated && !end_error && !match_hit;
      ev_drop_mac_error   <= frame_end && !end_truncated && end_error;
      ev_drop_over_budget <= check_second && over_budget;
      ev_drop_truncated   <= frame_end && end_truncated;
    end
  end

endmodule
