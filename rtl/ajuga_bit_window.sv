// Overlay and symbol bit window

module ajuga_bit_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // overlay or symbol memory port
  output logic        mem_req,
  output logic [8:0]  mem_addr,
  input  logic        mem_gnt,
  input  logic        mem_rvalid,
  input  logic [63:0] mem_rdata,
  // next channel
  input  logic        next_start,
  input  logic        next_stop,
  input  logic [3:0]  next_sat,
  input  logic [10:0] next_index,
  input  logic [11:0] next_modulus,
  output logic        next_ready,
  // running channel
  input  logic        run_switch,
  input  logic        run_stop,
  input  logic        run_step,
  input  logic [11:0] run_modulus,
  output logic [2:0]  run_bits,
  output logic [2:0]  run_valid,
  output logic        busy
);

  // bits at index - 1, index and index + 1
  logic [10:0] run_index;
  logic [3:0]  run_sat;
  logic        run_live;
  logic [2:0]  next_bits;
  logic [2:0]  next_valid;
  logic [10:0] next_index_held;
  logic [3:0]  next_sat_held;
  logic        next_live;

  function automatic logic [10:0] index_down(input logic [10:0] index, input logic [11:0] modulus);
    logic [11:0] below;
    below = (index == 11'd0) ? modulus - 12'd1 : {1'b0, index} - 12'd1;
    return below[10:0];
  endfunction

  function automatic logic [10:0] index_up(input logic [10:0] index, input logic [11:0] modulus);
    logic [11:0] above;
    above = {1'b0, index} + 12'd1;
    return (above == modulus) ? 11'd0 : above[10:0];
  endfunction

  logic [10:0] run_slot [3];
  logic [10:0] next_slot [3];
  logic [10:0] step_index;
  logic [10:0] step_slot [3];

  always_comb begin
    run_slot[0] = index_down(run_index, run_modulus);
    run_slot[1] = run_index;
    run_slot[2] = index_up(run_index, run_modulus);
    next_slot[0] = index_down(next_index_held, next_modulus);
    next_slot[1] = next_index_held;
    next_slot[2] = index_up(next_index_held, next_modulus);
    step_index = run_step ? run_slot[2] : run_index;
    step_slot[0] = index_down(step_index, run_modulus);
    step_slot[1] = step_index;
    step_slot[2] = index_up(step_index, run_modulus);
  end

  // fetch in flight
  logic        fetch_busy;
  logic        fetch_next;
  logic [5:0]  fetch_bit_index;
  logic [10:0] fetch_index;
  logic        fetch_stale;

  assign next_ready = next_live & (&next_valid);
  assign busy = fetch_busy;

  // pick the bit to fetch, running channel first
  logic        pick;
  logic        pick_next;
  logic [10:0] pick_index;
  logic [3:0]  pick_sat;

  always_comb begin
    pick = 1'b0;
    pick_next = 1'b0;
    pick_index = run_index;
    pick_sat = run_sat;
    if (run_live && !run_valid[2]) begin
      pick = 1'b1;
      pick_index = run_slot[2];
    end else if (run_live && !run_valid[0]) begin
      pick = 1'b1;
      pick_index = run_slot[0];
    end else if (run_live && !run_valid[1]) begin
      pick = 1'b1;
    end else if (next_live && !next_valid[1]) begin
      pick = 1'b1;
      pick_next = 1'b1;
      pick_index = next_index_held;
      pick_sat = next_sat_held;
    end else if (next_live && !next_valid[2]) begin
      pick = 1'b1;
      pick_next = 1'b1;
      pick_index = next_slot[2];
      pick_sat = next_sat_held;
    end else if (next_live && !next_valid[0]) begin
      pick = 1'b1;
      pick_next = 1'b1;
      pick_index = next_slot[0];
      pick_sat = next_sat_held;
    end
  end

  // issue one fetch at a time, never as a window is replaced
  logic window_move;
  logic fetch_start;
  logic fetch_clk;

  assign window_move = run_switch | run_stop | next_start | next_stop;
  assign fetch_start = !fetch_busy && pick && !window_move;

  ajuga_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_start),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= '0;
      fetch_next <= 1'b0;
      fetch_bit_index <= '0;
    end else begin
      mem_addr <= {pick_sat, pick_index[10:6]};
      fetch_next <= pick_next;
      fetch_bit_index <= pick_index[5:0];
    end
  end

  // read the fetched index back from the address and the bit index
  assign fetch_index = {mem_addr[4:0], fetch_bit_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
      fetch_busy <= 1'b0;
      fetch_stale <= 1'b0;
    end else begin
      if (mem_req && mem_gnt) begin
        mem_req <= 1'b0;
      end
      if (mem_rvalid) begin
        fetch_busy <= 1'b0;
      end
      if (fetch_start) begin
        mem_req <= 1'b1;
        fetch_busy <= 1'b1;
        fetch_stale <= 1'b0;
      end
      if (fetch_busy && !fetch_next && (run_switch || run_stop)) begin
        fetch_stale <= 1'b1;
      end
      if (fetch_busy && fetch_next && (next_start || next_stop)) begin
        fetch_stale <= 1'b1;
      end
    end
  end

  logic       take_run;
  logic       take_next;
  logic       fetch_bit;
  logic [2:0] run_hit;
  logic [2:0] next_hit;
  logic [2:0] run_bits_step;
  logic [2:0] run_valid_step;

  assign take_run = mem_rvalid & fetch_busy & ~fetch_next & ~fetch_stale & run_live & ~run_switch;
  assign take_next = mem_rvalid & fetch_busy & fetch_next & ~fetch_stale & next_live;
  assign fetch_bit = mem_rdata[fetch_bit_index];

  always_comb begin
    run_bits_step = run_bits;
    run_valid_step = run_valid;
    if (run_step) begin
      run_bits_step = {1'b0, run_bits[2:1]};
      run_valid_step = {1'b0, run_valid[2:1]};
    end
    for (int s = 0; s < 3; s++) begin
      run_hit[s] = take_run & (fetch_index == step_slot[s]);
      next_hit[s] = take_next & (fetch_index == next_slot[s]);
    end
  end

  // window control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_index <= '0;
      run_sat <= '0;
      run_live <= 1'b0;
      run_bits <= '0;
      run_valid <= '0;
      next_bits <= '0;
      next_valid <= '0;
      next_live <= 1'b0;
    end else begin
      if (run_switch) begin
        run_index <= next_index_held;
        run_sat <= next_sat_held;
        run_live <= 1'b1;
        run_bits <= next_bits;
        run_valid <= next_valid;
        next_live <= 1'b0;
      end else begin
        run_index <= step_index;
        for (int s = 0; s < 3; s++) begin
          run_bits[s] <= run_hit[s] ? fetch_bit : run_bits_step[s];
          next_bits[s] <= next_hit[s] ? fetch_bit : next_bits[s];
        end
        run_valid <= run_valid_step | run_hit;
        next_valid <= next_valid | next_hit;
        if (run_stop) begin
          run_live <= 1'b0;
        end
        if (next_stop) begin
          next_live <= 1'b0;
        end
        if (next_start) begin
          next_valid <= '0;
          next_live <= 1'b1;
        end
      end
    end
  end

  // take the start of the next channel
  logic next_clk;

  ajuga_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (!run_switch && next_start),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index_held <= '0;
      next_sat_held <= '0;
    end else begin
      next_index_held <= next_index;
      next_sat_held <= next_sat;
    end
  end

endmodule
