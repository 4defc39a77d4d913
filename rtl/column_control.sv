// Reset synchronizers, ring master and register crossing of the column.
module column_control
  import wwmc_pkg::*;
(
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic ring_in_valid,
  output logic ring_in_ready,
  input  logic ring_in_write,
  input  logic [3:0] ring_in_target,
  input  logic [5:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [1:0] ring_out_status,
  output logic [31:0] ring_out_data,
  output ring_frame_t ring_to_tiles,
  input  ring_frame_t ring_from_tiles,
  output logic core_rst_n,
  output logic core_up,
  output logic net_enable,
  input  logic net_fill_beat,
  input  logic net_drain_beat
);

  logic ring_reset_n;               // ring logic
  logic ring_up;
  logic core_up_now;
  logic core_seen;                  // core release seen on ring_clk
  logic ring_core_reset_n;          // core reset as the ring side sees it
  logic ring_core_up;
  logic core_ring_reset_n;          // ring reset as the core side sees it
  logic core_ring_up;

  logic column_target;
  logic returned_valid;             // frame back from the last tile
  logic returned_write;
  logic [2:0] returned_tile;
  logic [5:0] returned_addr;
  logic [31:0] returned_data;
  logic returned_taken;
  ring_frame_t node_in;
  ring_frame_t node_out;
  logic claim;

  logic start;
  logic start_write;
  logic [5:0] start_addr;
  logic [31:0] start_data;
  logic request;
  logic held_write;
  logic [5:0] held_addr;
  logic [31:0] held_data;
  logic acknowledge;
  logic [31:0] core_response;
  logic busy;
  logic done;
  logic [31:0] ring_response;

  logic strobe;
  logic command_write;
  logic [5:0] command_addr;
  logic [31:0] command_data;
  logic [31:0] read_data;

  // RESETS
  reset_sync u_core_reset (
    .clk,
    .rst_n,
    .release_ok(1'b1),
    .scan_mode,
    .reset_n(core_rst_n),
    .up(core_up_now)
  );

  // Ports follow the aligned reset, so no path runs from the reset pin to a pin.
  assign core_up = core_rst_n;

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .release_ok(1'b1),
    .scan_mode,
    .reset_n(ring_reset_n),
    .up(ring_up)
  );

  // The ring side holds the core in reset until it has seen the core's own release.
  sync_cell u_core_seen (
    .clk(ring_clk),
    .d(core_rst_n),
    .q(core_seen)
  );

  reset_sync u_ring_core_reset (
    .clk(ring_clk),
    .rst_n,
    .release_ok(core_seen),
    .scan_mode,
    .reset_n(ring_core_reset_n),
    .up(ring_core_up)
  );

  reset_sync u_core_ring_reset (
    .clk,
    .rst_n(ring_rst_n),
    .release_ok(1'b1),
    .scan_mode,
    .reset_n(core_ring_reset_n),
    .up(core_ring_up)
  );

  // RING MASTER
  ring_master u_master (
    .ring_clk,
    .reset_n(ring_reset_n),
    .ring_in_valid,
    .ring_in_ready,
    .ring_in_write,
    .ring_in_target,
    .ring_in_addr,
    .ring_in_data,
    .ring_out_valid,
    .ring_out_status,
    .ring_out_data,
    .frame_out(ring_to_tiles),
    .back_valid(node_out.valid),
    .back_taken(node_out.taken),
    .back_data(node_out.data),
    .column_target
  );

  // RETURN REGISTER
  // The frame comes back down the whole spine, so it is registered before any decision.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      returned_valid <= 1'b0;
      returned_taken <= 1'b0;
    end else begin
      returned_valid <= ring_from_tiles.valid;
      returned_taken <= ring_from_tiles.taken;
    end
  end

  always_ff @(posedge ring_clk) begin
    returned_write <= ring_from_tiles.write;
    returned_tile <= ring_from_tiles.tile;
    returned_addr <= ring_from_tiles.addr;
    returned_data <= ring_from_tiles.data;
  end

  // COLUMN NODE
  // A column command comes back marked as taken. The mark is cleared here so that the
  // node decides, and the master then sees the node's answer.
  assign claim = returned_valid & column_target;
  assign node_in.valid = returned_valid;
  assign node_in.write = returned_write;
  assign node_in.tile = returned_tile;
  assign node_in.addr = returned_addr;
  assign node_in.data = returned_data;
  assign node_in.taken = returned_taken & ~column_target;

  ring_node #(
    .STATUS_ADDR(COL_REG_RING_STATUS)
  ) u_node (
    .ring_clk,
    .reset_n(ring_reset_n),
    .ring_up,
    .core_reset_n(ring_core_reset_n),
    .core_up(ring_core_up),
    .claim,
    .frame_in(node_in),
    .frame_out(node_out),
    .start,
    .start_write,
    .start_addr,
    .start_data,
    .busy,
    .done,
    .held_write,
    .held_addr,
    .response(ring_response)
  );

  // REGISTER CROSSING
  crossing_source u_source (
    .clk(ring_clk),
    .clear_n(ring_reset_n & ring_core_reset_n),
    .start,
    .start_write,
    .start_addr,
    .start_data,
    .request,
    .held_write,
    .held_addr,
    .held_data,
    .acknowledge,
    .response(core_response),
    .busy,
    .done,
    .response_held(ring_response)
  );

  crossing_target u_target (
    .clk,
    .clear_n(core_rst_n & core_ring_reset_n),
    .up(core_up_now & core_ring_up),
    .request,
    .held_write,
    .held_addr,
    .held_data,
    .strobe,
    .command_write,
    .command_addr,
    .command_data,
    .response(read_data),
    .acknowledge,
    .response_held(core_response)
  );

  // CORE REGISTERS
  column_regs u_regs (
    .clk,
    .reset_n(core_rst_n),
    .scan_en,
    .strobe,
    .write(command_write),
    .addr(command_addr),
    .data(command_data),
    .read_data,
    .net_enable,
    .net_fill_beat,
    .net_drain_beat
  );

endmodule
