// Ring master that takes one command at a time, sends it round the ring lap after lap and answers it.
module ring_master
  import wwmc_pkg::*;
(
  input  logic ring_clk,
  input  logic reset_n,             // ring reset, aligned
  input  logic ring_in_valid,
  output logic ring_in_ready,
  input  logic ring_in_write,
  input  logic [3:0] ring_in_target,
  input  logic [5:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [1:0] ring_out_status,
  output logic [31:0] ring_out_data,
  output ring_frame_t frame_out,
  input  logic back_valid,          // the frame has come back
  input  logic back_taken,
  input  logic [31:0] back_data,
  output logic column_target
);

  localparam logic [6:0] LAP_LIMIT = 7'd64;
  localparam logic [3:0] COLUMN = 4'd8;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_NOT_TAKEN = 2'd1;
  localparam logic [1:0] STATUS_RESERVED = 2'd2;

  logic take;
  logic ready;
  logic accepted;
  logic waiting;
  logic frame_valid;
  logic [6:0] laps;
  logic command_write;
  logic [3:0] command_target;
  logic [5:0] command_addr;
  logic [31:0] command_data;

  assign take = ring_in_valid & ready;
  // The aligned reset gates ready in the cycle the master enters reset, not one later.
  assign ring_in_ready = ready & reset_n;

  // COMMAND
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      command_write <= 1'b0;
      command_target <= 4'd0;
    end else if (take) begin
      command_write <= ring_in_write;
      command_target <= ring_in_target;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      command_addr <= ring_in_addr;
      command_data <= ring_in_data;
    end
  end

  // ACCEPT
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= take;
    end
  end

  // LAPS AND ANSWER
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      waiting <= 1'b0;
      frame_valid <= 1'b0;
      laps <= 7'd0;
      ring_out_valid <= 1'b0;
      ring_out_status <= STATUS_DONE;
      ring_out_data <= 32'd0;
    end else begin
      frame_valid <= 1'b0;
      ring_out_valid <= 1'b0;
      if (waiting) begin
        if (back_valid && back_taken) begin
          waiting <= 1'b0;
          ready <= 1'b1;
          ring_out_valid <= 1'b1;
          ring_out_status <= STATUS_DONE;
          ring_out_data <= command_write ? 32'd0 : back_data;
        end else if (back_valid && laps == LAP_LIMIT) begin
          waiting <= 1'b0;
          ready <= 1'b1;
          ring_out_valid <= 1'b1;
          ring_out_status <= STATUS_NOT_TAKEN;
          ring_out_data <= 32'd0;
        end else if (back_valid) begin
          frame_valid <= 1'b1;
          laps <= laps + 7'd1;
        end
      end else if (accepted) begin
        if (command_target > COLUMN) begin
          ready <= 1'b1;
          ring_out_valid <= 1'b1;
          ring_out_status <= STATUS_RESERVED;
          ring_out_data <= 32'd0;
        end else begin
          waiting <= 1'b1;
          frame_valid <= 1'b1;
          laps <= 7'd1;
        end
      end else begin
        ready <= ~take;
      end
    end
  end

  // FRAME
  // A command for the column's own registers goes round marked as taken, so that no tile acts
  // on it, and is served by the master's node when it comes back.
  assign column_target = command_target[3];
  assign frame_out.valid = frame_valid;
  assign frame_out.write = command_write;
  assign frame_out.tile = command_target[2:0];
  assign frame_out.addr = command_addr;
  assign frame_out.data = command_data;
  assign frame_out.taken = column_target;

endmodule
