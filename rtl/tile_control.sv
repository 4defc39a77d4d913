// Reset synchronizers, ring node and register crossing of a tile.
module tile_control
  import wwmc_pkg::*;
(
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [2:0] tile_id,
  input  ring_frame_t ring_in,
  output ring_frame_t ring_out,
  output logic core_rst_n,
  output logic core_up,
  output engine_cfg_t [2:0] engine_cfg,
  output logic [2:0] engine_start,
  output logic [2:0] engine_stop,
  input  logic [2:0] engine_issuing,
  input  logic [2:0] engine_drained,
  input  logic [2:0][31:0] engine_issued
);

  logic ring_reset_n;               // ring logic
  logic ring_up;
  logic core_up_now;
  logic core_seen;                  // core release seen on ring_clk
  logic ring_core_reset_n;          // core reset as the ring side sees it
  logic ring_core_up;
  logic core_ring_reset_n;          // ring reset as the core side sees it
  logic core_ring_up;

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

  // RING NODE
  assign claim = ring_in.valid & ~ring_in.taken & (ring_in.tile == tile_id);

  ring_node #(
    .STATUS_ADDR(REG_RING_STATUS)
  ) u_node (
    .ring_clk,
    .reset_n(ring_reset_n),
    .ring_up,
    .core_reset_n(ring_core_reset_n),
    .core_up(ring_core_up),
    .claim,
    .frame_in(ring_in),
    .frame_out(ring_out),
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
  tile_regs u_regs (
    .clk,
    .reset_n(core_rst_n),
    .scan_en,
    .strobe,
    .write(command_write),
    .addr(command_addr),
    .data(command_data),
    .read_data,
    .tile_id,
    .engine_cfg,
    .engine_start,
    .engine_stop,
    .engine_issuing,
    .engine_drained,
    .engine_issued
  );

endmodule
