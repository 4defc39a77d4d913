// Load engine's address generator with its clock gates in functional mode.
module address_generator_functional
  import wwmc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  engine_cfg_t       cfg,
  input  logic [2:0]        source_select,
  input  logic              start,
  input  logic              stop,
  output logic              indirect,
  output logic              issuing,
  output logic [31:0]       issued,
  output logic [2:0]        index_wanted,
  input  logic              index_offered,
  input  logic [2:0][15:0]  index_words,
  output logic              index_take,
  output logic              next_valid,
  output logic [12:0]       address,
  input  logic              issue
);

  address_generator u_generator (.scan_en(1'b0), .*);

endmodule
