// Ring node that passes configuration frames on and serves those claimed for its own registers.
module ring_node
  import wwmc_pkg::*;
#(
  parameter logic [5:0] STATUS_ADDR = REG_RING_STATUS
) (
  input  logic ring_clk,
  input  logic reset_n,             // ring reset, aligned
  input  logic ring_up,             // ring reset, falls at once
  input  logic core_reset_n,        // core reset as the ring side sees it, aligned
  input  logic core_up,             // core reset as the ring side sees it, falls at once
  input  logic claim,               // frame_in is addressed to this node and not yet taken
  input  ring_frame_t frame_in,
  output ring_frame_t frame_out,
  output logic start,
  output logic start_write,
  output logic [5:0] start_addr,
  output logic [31:0] start_data,
  input  logic busy,
  input  logic done,
  input  logic held_write,
  input  logic [5:0] held_addr,
  input  logic [31:0] response
);

  logic crossing_run;
  logic status_frame;
  logic core_frame;
  logic answering;
  logic hit;
  logic act_next;
  logic act;
  logic act_hit;
  logic read_valid;
  logic [31:0] data_next;

  logic frame_valid;
  logic frame_write;
  logic [2:0] frame_tile;
  logic [5:0] frame_addr;
  logic [31:0] frame_data;
  logic frame_taken;

  assign crossing_run = reset_n & core_reset_n;

  // CLAIMED FRAMES
  // A frame for the status register is answered here, also while the core is in reset.
  assign status_frame = claim & (frame_in.addr == STATUS_ADDR);
  assign core_frame = claim & ~status_frame;
  assign answering = act & act_hit;
  assign hit = read_valid & ~start & ~answering & ~frame_in.write & (frame_in.addr == held_addr);

  // A write needs an idle crossing. A read is answered from a finished read of its address,
  // or else starts that read if the crossing is idle.
  assign act_next = core_frame & ring_up & core_up & (hit | ~(busy | start));

  // ACT DECISION
  // The resets' asynchronous fall is sampled by this flop alone, so that taking a frame and
  // starting its transfer can never disagree.
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      act <= 1'b0;
    end else begin
      act <= act_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    act_hit <= hit;
  end

  // FRAME REGISTER
  always_comb begin
    data_next = frame_in.data;
    if (status_frame && !frame_in.write) begin
      data_next = {31'd0, ~core_up};
    end else if (hit) begin
      data_next = response;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      frame_valid <= 1'b0;
      frame_write <= 1'b0;
      frame_tile <= 3'd0;
      frame_taken <= 1'b0;
    end else begin
      frame_valid <= frame_in.valid;
      frame_write <= frame_in.write;
      frame_tile <= frame_in.tile;
      frame_taken <= frame_in.taken | status_frame;
    end
  end

  always_ff @(posedge ring_clk) begin
    frame_addr <= frame_in.addr;
    frame_data <= data_next;
  end

  assign frame_out.valid = frame_valid;
  assign frame_out.write = frame_write;
  assign frame_out.tile = frame_tile;
  assign frame_out.addr = frame_addr;
  assign frame_out.data = frame_data;
  assign frame_out.taken = frame_taken | (act & (frame_write | act_hit));

  // TRANSFER START
  assign start = act & ~act_hit;
  assign start_write = frame_write;
  assign start_addr = frame_addr;
  assign start_data = frame_data;

  // FINISHED READ
  always_ff @(posedge ring_clk) begin
    if (!crossing_run) begin
      read_valid <= 1'b0;
    end else if (start || answering) begin
      read_valid <= 1'b0;
    end else if (done && !held_write) begin
      read_valid <= 1'b1;
    end
  end

endmodule
