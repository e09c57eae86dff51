// Activity of the shared rsqrt unit held high while an item is in its pipeline.
module rsqrt_run_held (
`include "solver_inputs.svh"
);

`include "solver_start.svh"

  // PROPERTY
  logic item_in_pipeline;

  assign item_in_pipeline = |{dut.rsqrt.stage_lanes[0], dut.rsqrt.stage_lanes[1], dut.rsqrt.stage_lanes[2],
                              dut.rsqrt.stage_lanes[3], dut.rsqrt.stage_lanes[4], dut.rsqrt.stage_lanes[5]};

  always_comb begin
    if (checking) begin
      run_with_item: assert (!item_in_pipeline || dut.rsqrt.run);
    end
  end

endmodule
