// Whether a ray has a setup in flight, from the ray ids held in the setup pipeline.
module rst_scoreboard
  import rst_pkg::*;
#(
  parameter int STAGES = 1 + RECIP_LATENCY + MUL_LATENCY
) (
  input  logic [STAGES-1:0]                    stage_valid,
  input  logic [STAGES-1:0][RAY_ID_WIDTH-1:0]  stage_ray,
  input  logic [RAY_ID_WIDTH-1:0]              ray,
  output logic                                 in_flight
);

  // Matching every stage counts the setups of a ray in flight without a
  // counter for each ray id.
  logic [STAGES-1:0] match;

  for (genvar stage = 0; stage < STAGES; stage++) begin : compare
    assign match[stage] = stage_valid[stage] & (stage_ray[stage] == ray);
  end

  assign in_flight = |match;

endmodule
