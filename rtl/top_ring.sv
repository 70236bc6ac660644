// ============================================================================
// top_ring.sv : top ring node and port configuration
// ============================================================================

module top_ring
  import cqf_pkg::*;
(
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // Ring
  input  logic                        ring_in_valid,
  input  logic [15:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic [15:0]                 ring_out_data,

  // Port schedule configuration, to top_timer
  output logic [PORTS-1:0]            cfg_commit,
  output logic [PORTS-1:0]            cfg_stop,
  output logic [PORTS-1:0][63:0]      cfg_start,
  output logic [PORTS-1:0][1:0]       cfg_start_index,
  output logic [PORTS-1:0][23:0]      cfg_cycle_time,
  output logic [PORTS-1:0][31:0]      cfg_rx_offset,
  output logic [PORTS-1:0][23:0]      cfg_guard,
  output logic [PORTS-1:0][11:0]      cfg_cell_cap,

  // Status
  input  logic [PORTS-1:0]            port_running,
  input  logic [PORTS-1:0]            port_pending,
  input  logic [PORTS-1:0]            port_start_late,
  input  logic [PORTS-1:0][11:0]      cells_held,
  input  logic [11:0]                 free_cells,
  input  logic                        init_done,

  // Counter events
  input  logic [PORTS-1:0]            ev_overrun,
  input  logic [PORTS-1:0][11:0]      ev_overrun_cells,
  input  logic [PORTS-1:0]            ev_drop_over_cap,
  input  logic [PORTS-1:0]            ev_drop_no_cell
);

  localparam logic [31:0] BLOCK_ID = 32'h43514601;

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

  logic             port_page;
  logic             port_offset_listed;
  logic [2:0]       global_select;
  logic [PORTS-1:0] port_select;
  logic [4:0]       offset;

  // Port registers listed at offsets 0x00 to 0x09 and 0x10 to 0x12
  assign port_page          = access_address[15:8] == 8'h01;
  assign port_offset_listed = (access_address[4:0] <= 5'h09) ||
                              (access_address[4:0] >= 5'h10 && access_address[4:0] <= 5'h12);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done          <= 1'b0;
      global_select <= 3'd0;
      port_select   <= '0;
    end else begin
      done <= access;

      // ID, FREE_CELLS and ENGINE_STATUS
      for (int g = 0; g < 3; g++) begin
        global_select[g] <= access && access_address == 16'(g);
      end
      for (int n = 0; n < PORTS; n++) begin
        port_select[n] <= access && port_page && port_offset_listed && access_address[7:5] == 3'(n);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      offset <= access_address[4:0];
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][31:0] port_read_data;

  for (genvar n = 0; n < PORTS; n++) begin : g_port
    cqf_ring_port_registers u_registers (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .write            (port_select[n] && access_write),
      .offset           (offset),
      .write_data       (access_data),
      .read_data        (port_read_data[n]),
      .commit           (cfg_commit[n]),
      .stop             (cfg_stop[n]),
      .start            (cfg_start[n]),
      .start_index      (cfg_start_index[n]),
      .cycle_time       (cfg_cycle_time[n]),
      .rx_offset        (cfg_rx_offset[n]),
      .guard            (cfg_guard[n]),
      .cell_cap         (cfg_cell_cap[n]),
      .running          (port_running[n]),
      .pending          (port_pending[n]),
      .start_late       (port_start_late[n]),
      .cells_held       (cells_held[n]),
      .ev_overrun       (ev_overrun[n]),
      .ev_overrun_cells (ev_overrun_cells[n]),
      .ev_drop_over_cap (ev_drop_over_cap[n]),
      .ev_drop_no_cell  (ev_drop_no_cell[n])
    );
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  logic [11:0] free_cells_q;
  logic        init_done_q;

  always_ff @(posedge core_clk) begin
    free_cells_q <= free_cells;
    init_done_q  <= init_done;
  end

  assign done_status = (global_select != 3'd0 || port_select != '0) ? RING_OK : RING_BAD_ADDR;

  always_comb begin
    done_data = '0;
    if (global_select[0]) begin
      done_data = done_data | BLOCK_ID;
    end
    if (global_select[1]) begin
      done_data = done_data | {20'd0, free_cells_q};
    end
    if (global_select[2]) begin
      done_data = done_data | {31'd0, init_done_q};
    end
    for (int n = 0; n < PORTS; n++) begin
      if (port_select[n]) begin
        done_data = done_data | port_read_data[n];
      end
    end
  end

endmodule
