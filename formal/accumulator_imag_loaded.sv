// Imaginary part of each lane's accumulator written only from a dot product that loaded it in every cycle.
module accumulator_imag_loaded (
`include "solver_inputs.svh"
);

`include "solver_start.svh"

  // SCHEDULE FACTS
  // The generated schedule requests a reciprocal on words 9, 34, 59 and 84. A new schedule that moves them makes
  // these checks fail, not pass.
  localparam logic [7:0] REQUEST_FIRST = 8'd9;
  localparam logic [7:0] REQUEST_SECOND = 8'd34;
  localparam logic [7:0] REQUEST_THIRD = 8'd59;
  localparam logic [7:0] REQUEST_FOURTH = 8'd84;

  logic [4:0] r0;
  logic [7:0] weight_request;
  logic [5:0] period;
  logic       dispatching;

  assign r0 = dut.lane[0].solver.R0;
  assign weight_request = 8'(dut.lane[0].solver.WEIGHT_REQUEST);
  assign period = 6'(dut.sequencer.PERIOD);
  assign dispatching = dut.sequencer.run && !dut.sequencer.rst && dut.sequencer.dispatch;

  // LANES
  // Each lane's age counts the cycles since the sequencer dispatched it, and its stalls count the cycles in which it
  // held its word while solving. Both counters belong to this check, not to the lane.
  localparam int LANES = 3;

  logic [LANES-1:0] solving;
  logic [7:0]       age [LANES];

  always_comb begin
    if (checking) begin
      lanes_covered: assert (32'(dut.LANES) == LANES);
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : lane
    logic       busy;
    logic       w_req;
    logic       request;
    logic [7:0] position;
    logic       stalled;
    logic [2:0] stalls;
    logic [2:0] stall_limit;

    assign busy = dut.lane[i].solver.busy;
    assign w_req = dut.lane[i].solver.w_req;
    assign request = dut.lane[i].solver.word.request;
    assign position = dut.lane[i].solver.position;
    assign solving[i] = (dut.start[i] && !busy) || (busy && !w_req);
    assign stalled = busy && !w_req && !dut.lane[i].solver.advance;
    assign stall_limit = 3'(position >= REQUEST_FIRST) + 3'(position >= REQUEST_SECOND)
                       + 3'(position >= REQUEST_THIRD) + 3'(position >= REQUEST_FOURTH);

    always_ff @(posedge clock) begin
      if (dispatching && dut.sequencer.lane_select[i]) begin
        age[i] <= 8'd0;
        stalls <= 3'd0;
      end else begin
        if (solving[i]) begin
          age[i] <= age[i] + 8'd1;
        end
        if (stalled && stalls != 3'd7) begin
          stalls <= stalls + 3'd1;
        end
      end
    end

    // LANE INVARIANTS
    always_comb begin
      if (checking) begin
        request_while_busy: assert (busy || !request);
        request_words: assert (!request || position == REQUEST_FIRST || position == REQUEST_SECOND
                               || position == REQUEST_THIRD || position == REQUEST_FOURTH);
        position_range: assert (!busy || (position >= 8'd1 && position <= weight_request));
        weight_request_word: assert (w_req == (busy && position == weight_request));
        age_of_position: assert (!(busy && !w_req) || position + 8'(stalls) == age[i]);
        stall_bound: assert (!(busy && !w_req) || stalls <= stall_limit);
        age_after_slot: assert (!solving[i] || age[i] + 8'd1 >= 8'(dut.sequencer.slot_count));
        pipeline_empty: assert ((busy && !w_req) || !(dut.lane[i].solver.cmac.operand_valid
                                || dut.lane[i].solver.cmac.product_valid || dut.lane[i].solver.issued_valid
                                || dut.lane[i].solver.staged_valid || dut.lane[i].solver.writeback_valid
                                || dut.lane[i].solver.weight_valid));
      end
    end

    // ACCUMULATOR READS
    // A cycle with the accumulator's enable low is where a copy that loads in every cycle would part from it, and
    // only a first product (init) brings the two together again. The imaginary part reaches the context through the
    // X and O entries and the weights. A D entry keeps only the real part.
    logic loads;
    logic imag_read;
    logic load_missed = 1'b1;

    assign loads = dut.lane[i].solver.cmac.run && dut.lane[i].solver.cmac.product_valid;
    assign imag_read = dut.lane[i].solver.run && dut.lane[i].solver.writeback_valid
                     && (dut.lane[i].solver.writeback_dest < r0 || dut.lane[i].solver.writeback_weight);

    always_ff @(posedge clock) begin
      if (!loads) begin
        load_missed <= 1'b1;
      end else if (dut.lane[i].solver.cmac.product_init) begin
        load_missed <= 1'b0;
      end
    end

    always_comb begin
      if (checking) begin
        imag_read_loaded: assert (!(imag_read && load_missed));
      end
    end
  end

  // DISPATCH SPACING
  for (genvar a = 0; a < LANES; a++) begin : pair
    for (genvar b = a + 1; b < LANES; b++) begin : other
      always_comb begin
        if (checking && solving[a] && solving[b]) begin
          ages_apart: assert (age[a] >= age[b] + 8'(period) || age[b] >= age[a] + 8'(period));
        end
      end
    end
  end

endmodule
