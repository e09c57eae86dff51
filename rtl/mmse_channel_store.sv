// Channel port, tone full bits and the eight channel macros with their lane read.
module mmse_channel_store #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                run,
  input  logic                rst,

  input  logic                ch_valid,
  output logic                ch_ready,
  input  logic                ch_first,
  input  logic                ch_last,
  input  logic [127:0]        ch_data,
  input  logic [15:0]         sigma2,

  output logic                beat_valid,
  output logic                beat_first,
  output logic                beat_last,
  output logic [15:0]         beat_sigma2,
  input  logic                beat_keep,
  input  logic [8:0]          beat_tone,
  input  logic [1:0]          beat_column,
  input  logic                beat_entry,
  input  logic                flush,
  input  logic                clear_all,
  input  logic                clear_below,
  input  logic [8:0]          dispatch_tone,
  output logic                dispatch_full,

  input  logic [LANES-1:0]    read_lanes,
  input  logic [8:0]          read_tone,
  output logic [LANES-1:0]    h_load,
  output logic [511:0]        h_data,

  output logic                active
);

  localparam int TONES = 352;

  // PORT REGISTER
  logic         accept;
  logic [127:0] port_data;

  assign accept = ch_valid & ch_ready;

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        beat_valid <= 1'b0;
      end else begin
        beat_valid <= accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run & accept) begin
      beat_first <= ch_first;
      beat_last <= ch_last;
      port_data <= ch_data;
    end
  end

  always_ff @(posedge clk) begin
    if (run & accept & ch_first) begin
      beat_sigma2 <= sigma2;
    end
  end

  // SKID QUEUE
  // Three entries in a ring behind the port register. Every accepted beat enters the ring, so the data registers
  // never wait for the write decision. ch_ready is registered, so it may only be high when the ring and the port
  // register can take one more beat in the worst case. Each entry carries its frame's solve entry, and a flush drops
  // only the entries of the errored frame, since the last beats of the frame before it can still wait in the ring.
  localparam int DEPTH = 3;

  logic [1:0]   queue_count;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic         queue_keep [DEPTH];
  logic         queue_entry [DEPTH];
  logic         queue_drop [DEPTH];
  logic [8:0]   queue_tone [DEPTH];
  logic [1:0]   queue_column [DEPTH];
  logic [127:0] queue_data [DEPTH];

  logic         head_valid;
  logic         head_keep;
  logic [8:0]   head_tone;
  logic [1:0]   head_column;
  logic [127:0] head_data;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      queue_drop[k] = flush & (queue_entry[k] == beat_entry);
    end
  end

  assign head_valid = queue_count != 2'd0;
  assign head_keep = queue_keep[read_pointer] & ~queue_drop[read_pointer];
  assign head_tone = queue_tone[read_pointer];
  assign head_column = queue_column[read_pointer];
  assign head_data = queue_data[read_pointer];

  // WRITE DECISION
  logic [TONES-1:0] full;
  logic             head_full;
  logic             read;
  logic             read_conflict;
  logic             pop;
  logic             write;

  assign head_full = full_at(full, head_tone);
  assign read = |read_lanes;
  assign read_conflict = read & (read_tone[0] == head_tone[0]);
  assign pop = head_valid & ~(head_keep & (head_full | read_conflict));
  assign write = pop & head_keep;

  // QUEUE UPDATE
  logic [1:0] count_next;

  assign count_next = queue_count - {1'b0, pop} + {1'b0, beat_valid};

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        queue_count <= 2'd0;
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        ch_ready <= 1'b0;
      end else begin
        queue_count <= count_next;
        write_pointer <= beat_valid ? next_pointer(write_pointer) : write_pointer;
        read_pointer <= pop ? next_pointer(read_pointer) : read_pointer;
        ch_ready <= ({1'b0, count_next} + {2'd0, accept}) <= 3'(DEPTH - 1);
      end
    end
  end

  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    return (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (run) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (beat_valid & (write_pointer == 2'(k))) begin
          queue_keep[k] <= beat_keep;
          queue_entry[k] <= beat_entry;
          queue_tone[k] <= beat_tone;
          queue_column[k] <= beat_column;
          queue_data[k] <= port_data;
        end else if (queue_drop[k]) begin
          queue_keep[k] <= 1'b0;
        end
      end
    end
  end

  // FULL BITS
  // A clear for a frame error wins over the fourth beat of a tone landing in the same cycle. All bits load on one
  // enable, so that synthesis gives them one gate in place of a mux and an ungated clock for each bit.
  logic [TONES-1:0] full_clear;
  logic [TONES-1:0] full_set;
  logic             full_update;

  always_comb begin
    for (int t = 0; t < TONES; t++) begin
      full_clear[t] = clear_all | (clear_below & (9'(t) < dispatch_tone)) | (read & (read_tone == 9'(t)));
      full_set[t] = write & (head_column == 2'd3) & (head_tone == 9'(t));
    end
  end

  assign full_update = clear_all | clear_below | read | (write & (head_column == 2'd3));

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        full <= '0;
      end else if (full_update) begin
        full <= (full | full_set) & ~full_clear;
      end
    end
  end

  assign dispatch_full = full_at(full, dispatch_tone);

  function automatic logic full_at(input logic [TONES-1:0] bits, input logic [8:0] tone);
    logic [511:0] padded;
    padded = {{(512 - TONES){1'b0}}, bits};
    return padded[tone];
  endfunction

  // MACROS
  // Index 4*parity + column. A lane read of one parity takes all four macros of that parity.
  logic [127:0] read_data [8];

  for (genvar m = 0; m < 8; m++) begin : macro
    logic read_here;
    logic write_here;

    assign read_here = read & (read_tone[0] == 1'(m / 4));
    assign write_here = write & (head_tone[0] == 1'(m / 4)) & (head_column == 2'(m % 4));

    mmse_sram_256x128 sram (
      .clk   (clk),
      .ce    (read_here | write_here),
      .we    (write_here),
      .addr  (read_here ? read_tone[8:1] : head_tone[8:1]),
      .wdata (head_data),
      .rdata (read_data[m])
    );
  end

  // LANE LOAD
  logic read_parity;

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        h_load <= '0;
      end else begin
        h_load <= read_lanes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run & read) begin
      read_parity <= read_tone[0];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : column
    assign h_data[128*c +: 128] = read_parity ? read_data[4 + c] : read_data[c];
  end

  assign active = ~ch_ready | beat_valid | head_valid | (|h_load);

endmodule
