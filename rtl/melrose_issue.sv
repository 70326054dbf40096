// Issue window of one bundle with scoreboard, random pick and dummy insertion.
module melrose_issue (
  input  logic         clk,
  input  logic         issue_clk,          // window clock, runs on advance
  input  logic         core_rst_n,
  input  logic         stall,
  input  logic         fetch_stall,
  input  logic         flush,
  input  logic         crypto_present,

  input  logic         bundle_valid,
  input  logic [127:0] bundle_word,
  input  logic [31:4]  bundle_address,
  input  logic [1:0]   bundle_first,
  input  logic         bundle_fault,
  output logic         take,

  input  logic         shuffle_en,
  input  logic [3:0]   dummy_k,
  input  logic [77:0]  random,

  input  logic         issue_block,        // nothing issues this cycle
  input  logic         memory_block,       // no load or store issues this cycle
  input  logic         memory_busy,        // a memory operation is still in flight
  input  logic         barrier_block,
  input  logic         divide_busy,
  input  logic         csr_busy,
  input  logic         interrupt_request,
  input  logic [3:0]   interrupt_index,
  input  logic         wake,
  input  logic         pipeline_empty,
  input  logic [31:0]  long_set,
  input  logic [31:0]  long_clear,

  output logic         issue_valid,
  output logic         issue_dummy,
  output logic         issue_interrupt,
  output logic [3:0]   issue_interrupt_index,
  output logic [31:0]  issue_instruction,
  output logic [31:2]  issue_pc,
  output logic         issue_fetch_fault,
  output logic         issue_illegal,
  output logic [4:0]   issue_rs1,
  output logic [4:0]   issue_rs2,
  output logic [4:0]   issue_rd,
  output logic         issue_use_rs1,
  output logic         issue_use_rs2,
  output logic         issue_write_rd,
  output logic         issue_memory,
  output logic         issue_subword_store,
  output logic         issue_barrier,
  output logic         issue_divide,
  output logic         issue_csr,
  output logic [3:0]   issue_dummy_operation,
  output logic [4:0]   issue_shadow_source,
  output logic [4:0]   issue_shadow_target,
  output logic [31:0]  issue_random_word,
  output logic [1:0]   issue_dummy_detail
);

  // Residue modulo 3 as a tree of base-4 digits, because 4 is 1 modulo 3.
  function automatic logic [1:0] add_modulo_three(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] total;
    total = {1'b0, left} + {1'b0, right};
    return (total >= 3'd3) ? 2'(total - 3'd3) : total[1:0];
  endfunction

  function automatic logic [1:0] residue_of_three(input logic [25:0] value);
    logic [12:0][1:0] digit;
    logic [5:0][1:0]  pair;
    logic [2:0][1:0]  quad;
    for (int index = 0; index < 13; index++) begin
      digit[index] = (value[2*index +: 2] == 2'd3) ? 2'd0 : value[2*index +: 2];
    end
    for (int index = 0; index < 6; index++) begin
      pair[index] = add_modulo_three(digit[2*index], digit[2*index+1]);
    end
    for (int index = 0; index < 3; index++) begin
      quad[index] = add_modulo_three(pair[2*index], pair[2*index+1]);
    end
    return add_modulo_three(add_modulo_three(quad[0], quad[1]), add_modulo_three(quad[2], digit[12]));
  endfunction

  // PREDECODE ON ENTRY
  logic [3:0][4:0] entry_rs1;
  logic [3:0][4:0] entry_rs2;
  logic [3:0][4:0] entry_rd;
  logic [3:0]      entry_use_rs1;
  logic [3:0]      entry_use_rs2;
  logic [3:0]      entry_write_rd;
  logic [3:0]      entry_memory;
  logic [3:0]      entry_subword_store;
  logic [3:0]      entry_barrier;
  logic [3:0]      entry_divide;
  logic [3:0]      entry_csr;
  logic [3:0]      entry_fence;
  logic [3:0]      entry_wfi;
  logic [3:0][1:0] entry_latency;
  logic [3:0]      entry_illegal;
  logic [3:0][3:0] entry_depend;
  logic [3:0]      entry_valid;

  for (genvar slot = 0; slot < 4; slot++) begin : g_predecode
    melrose_predecode u_predecode (
      .instruction      (bundle_word[32*slot +: 32]),
      .fetch_fault      (bundle_fault),
      .crypto_present   (crypto_present),
      .rs1              (entry_rs1[slot]),
      .rs2              (entry_rs2[slot]),
      .rd               (entry_rd[slot]),
      .use_rs1          (entry_use_rs1[slot]),
      .use_rs2          (entry_use_rs2[slot]),
      .write_rd         (entry_write_rd[slot]),
      .is_memory        (entry_memory[slot]),
      .is_subword_store (entry_subword_store[slot]),
      .is_barrier       (entry_barrier[slot]),
      .is_divide        (entry_divide[slot]),
      .is_csr           (entry_csr[slot]),
      .is_fence         (entry_fence[slot]),
      .is_wfi           (entry_wfi[slot]),
      .latency          (entry_latency[slot]),
      .illegal          (entry_illegal[slot])
    );
    assign entry_valid[slot] = (slot >= bundle_first);
  end

  // Dependence of each slot on each older slot of the bundle.
  for (genvar younger = 0; younger < 4; younger++) begin : g_younger
    for (genvar older = 0; older < 4; older++) begin : g_older
      if (older < younger) begin : g_pair
        assign entry_depend[younger][older] =
            (entry_write_rd[older] && entry_use_rs1[younger] && (entry_rs1[younger] == entry_rd[older]))
          || (entry_write_rd[older] && entry_use_rs2[younger] && (entry_rs2[younger] == entry_rd[older]))
          || (entry_write_rd[younger] && entry_use_rs1[older] && (entry_rs1[older] == entry_rd[younger]))
          || (entry_write_rd[younger] && entry_use_rs2[older] && (entry_rs2[older] == entry_rd[younger]))
          || (entry_write_rd[younger] && entry_write_rd[older] && (entry_rd[younger] == entry_rd[older]))
          || (entry_memory[younger] && entry_memory[older])
          || entry_barrier[younger]
          || entry_barrier[older];
      end else begin : g_none
        assign entry_depend[younger][older] = 1'b0;
      end
    end
  end

  // WINDOW
  logic [3:0]        slot_pending;          // valid and not yet issued
  logic [3:0][31:0]  slot_word;
  logic [3:0][4:0]   slot_rs1;
  logic [3:0][4:0]   slot_rs2;
  logic [3:0][4:0]   slot_rd;
  logic [3:0]        slot_use_rs1;
  logic [3:0]        slot_use_rs2;
  logic [3:0]        slot_write_rd;
  logic [3:0]        slot_memory;
  logic [3:0]        slot_subword_store;
  logic [3:0]        slot_barrier;
  logic [3:0]        slot_divide;
  logic [3:0]        slot_csr;
  logic [3:0]        slot_fence;
  logic [3:0]        slot_wfi;
  logic [3:0][1:0]   slot_latency;
  logic [3:0]        slot_illegal;
  logic [3:0][3:0]   slot_depend;
  logic [31:4]       window_address;
  logic              window_fault;
  logic              window_fresh;          // no slot of this bundle has issued

  // SCOREBOARD
  logic [31:1][1:0]  pending_count;
  logic [31:1]       pending_long;
  logic [31:0]       pending;


  // READY
  logic [3:0] ready;
  logic [3:0] slot_waits;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_waits[slot] = ((slot_depend[slot] & slot_pending) != 4'd0)
        || (slot_use_rs1[slot] && pending[slot_rs1[slot]])
        || (slot_use_rs2[slot] && pending[slot_rs2[slot]])
        || (slot_write_rd[slot] && pending[slot_rd[slot]])
        || (slot_memory[slot] && memory_block)
        || (slot_fence[slot] && memory_busy)
        || (slot_barrier[slot] && barrier_block)
        || (slot_divide[slot] && divide_busy)
        || (slot_csr[slot] && csr_busy)
        || (slot_wfi[slot] && !wake);
      ready[slot] = slot_pending[slot] && !slot_waits[slot];
    end
  end

  // INTERRUPT POINT
  // Interrupts are taken before the oldest unissued slot when it starts a
  // bundle, follows a wfi or is a barrier, once every older instruction has
  // completed. A wfi is never a point, so the interrupt that ends its wait
  // is taken after it. The slot after an issued wfi is a point until a
  // later slot issues. Nothing behind the wfi issues before it, because a
  // wfi is a barrier.
  logic [1:0] oldest_slot;
  logic       oldest_wfi;
  logic       after_wfi;
  logic       interrupt_point;
  logic       interrupt_hold;
  logic       interrupt_now;

  always_comb begin
    oldest_slot = 2'd3;
    for (int slot = 3; slot >= 0; slot--) begin
      if (slot_pending[slot]) begin
        oldest_slot = 2'(slot);
      end
    end
  end

  assign oldest_wfi = slot_wfi[oldest_slot];
  assign after_wfi = (slot_wfi[0] && !slot_pending[0] && (slot_pending[3:1] == 3'b111))
    || (slot_wfi[1] && !slot_pending[1] && (slot_pending[3:2] == 2'b11))
    || (slot_wfi[2] && !slot_pending[2] && slot_pending[3]);
  assign interrupt_point = (slot_pending != 4'd0) && (window_fresh || slot_barrier[oldest_slot] || after_wfi) && !oldest_wfi;
  assign interrupt_hold = interrupt_request && interrupt_point;
  assign interrupt_now = interrupt_hold && pipeline_empty && !stall && !issue_block;

  // PICK
  // The pick is one-hot from the ready bits and the registered random bits,
  // so the slot fields and the scoreboard take it through AND-OR muxes.
  // The issue leaves the flush out, to keep it off the issued fields. The
  // read stage applies it to its valid bit and the window to its pending
  // bits. A destination marked by a flushed instruction is released within
  // three cycles, well before the redirect target can issue.
  logic       issue_open;
  logic       any_ready;
  logic       dummy_now;
  logic       real_issue;
  logic [1:0] third;
  logic       dummy_draw;
  logic [3:0] oldest_onehot;
  logic [3:0] shuffled_onehot;
  logic [3:0] picked_onehot;
  logic [3:0] issue_onehot;

  assign issue_open = !stall && !issue_block && !interrupt_hold;
  assign any_ready = issue_open && (ready != 4'd0);
  assign dummy_now = any_ready && dummy_draw;
  assign real_issue = any_ready && !dummy_now;

  // The dummy decision and the rank among three are drawn a cycle ahead, to
  // keep the compare and the residue out of the issue loop.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dummy_draw <= 1'b0;
      third <= 2'd0;
    end else begin
      dummy_draw <= ({1'b0, random[16:12]} < {2'b00, dummy_k});
      third <= residue_of_three({1'b0, random[77:65], random[11:0]});
    end
  end

  always_comb begin
    logic [2:0] ready_count;
    logic [1:0] random_rank;
    logic [1:0] rank;
    ready_count = 3'(ready[0]) + 3'(ready[1]) + 3'(ready[2]) + 3'(ready[3]);
    case (ready_count)
      3'd2: random_rank = {1'b0, random[0]};
      3'd3: random_rank = third;
      3'd4: random_rank = random[1:0];
      default: random_rank = 2'd0;
    endcase
    rank = 2'd0;
    for (int slot = 0; slot < 4; slot++) begin
      oldest_onehot[slot] = ready[slot] && ((ready & ((4'd1 << slot) - 4'd1)) == 4'd0);
      shuffled_onehot[slot] = ready[slot] && (rank == random_rank);
      rank = rank + 2'(ready[slot]);
    end
  end

  assign picked_onehot = shuffle_en ? shuffled_onehot : oldest_onehot;
  assign issue_onehot = picked_onehot & {4{real_issue}};

  // WINDOW UPDATE
  logic [3:0] remaining;

  logic       single_left;
  logic       last_leaves;

  // The window empties when nothing is left, or when the one slot left is
  // ready and no dummy takes the cycle. This is the pick's outcome without
  // waiting for the pick. A flush is left out, because it clears both the
  // window and the fetch register anyway.
  assign remaining = slot_pending & ~issue_onehot;
  assign single_left = (slot_pending == 4'b0001) || (slot_pending == 4'b0010)
                    || (slot_pending == 4'b0100) || (slot_pending == 4'b1000);
  assign last_leaves = single_left && (ready != 4'd0) && !issue_block && !interrupt_hold && !dummy_draw;
  assign take = ((slot_pending == 4'd0) || last_leaves) && bundle_valid && !fetch_stall && !stall;

  // The window contents load on take alone, because a flush clears the
  // pending bits and makes the contents dead anyway.
  always_ff @(posedge issue_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_word <= '0;
      slot_rs1 <= '0;
      slot_rs2 <= '0;
      slot_rd <= '0;
      slot_use_rs1 <= 4'd0;
      slot_use_rs2 <= 4'd0;
      slot_write_rd <= 4'd0;
      slot_memory <= 4'd0;
      slot_subword_store <= 4'd0;
      slot_barrier <= 4'd0;
      slot_divide <= 4'd0;
      slot_csr <= 4'd0;
      slot_fence <= 4'd0;
      slot_wfi <= 4'd0;
      slot_latency <= '0;
      slot_illegal <= 4'd0;
      slot_depend <= '0;
      window_address <= 28'd0;
      window_fault <= 1'b0;
    end else if (take) begin
      slot_word <= bundle_word;
      slot_rs1 <= entry_rs1;
      slot_rs2 <= entry_rs2;
      slot_rd <= entry_rd;
      slot_use_rs1 <= entry_use_rs1;
      slot_use_rs2 <= entry_use_rs2;
      slot_write_rd <= entry_write_rd;
      slot_memory <= entry_memory;
      slot_subword_store <= entry_subword_store;
      slot_barrier <= entry_barrier;
      slot_divide <= entry_divide;
      slot_csr <= entry_csr;
      slot_fence <= entry_fence;
      slot_wfi <= entry_wfi;
      slot_latency <= entry_latency;
      slot_illegal <= entry_illegal;
      slot_depend <= entry_depend;
      window_address <= bundle_address;
      window_fault <= bundle_fault;
    end
  end

  // The pending bits run on the ungated clock, so that a flush clears them
  // while the stage is held without reaching the gate enable. A held stage
  // neither takes nor issues, so they keep their value then.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_pending <= 4'd0;
      window_fresh <= 1'b0;
    end else if (flush) begin
      slot_pending <= 4'd0;
      window_fresh <= 1'b0;
    end else if (take) begin
      slot_pending <= entry_valid;
      window_fresh <= 1'b1;
    end else begin
      slot_pending <= remaining;
      if (real_issue) begin
        window_fresh <= 1'b0;
      end
    end
  end

  // SCOREBOARD UPDATE
  // Counts run only in cycles in which issue advances, because then every
  // stage ahead advances too and the producer keeps its lead.
  logic [31:1] issue_target;
  logic [1:0]  issue_latency;

  always_comb begin
    issue_target = '0;
    issue_latency = 2'd0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int register_index = 1; register_index < 32; register_index++) begin
        issue_target[register_index] = issue_target[register_index]
          || (issue_onehot[slot] && slot_write_rd[slot] && (slot_rd[slot] == 5'(register_index)));
      end
      issue_latency = issue_latency | (slot_latency[slot] & {2{picked_onehot[slot]}});
    end
  end

  // The pending bits are registered from the next counts, so the ready
  // check reads flip-flops.
  logic [31:1][1:0] pending_count_next;
  logic [31:1]      pending_long_next;

  always_comb begin
    for (int register_index = 1; register_index < 32; register_index++) begin
      if (issue_target[register_index]) begin
        pending_count_next[register_index] = issue_latency;
      end else if (!stall && (pending_count[register_index] != 2'd0)) begin
        pending_count_next[register_index] = pending_count[register_index] - 2'd1;
      end else begin
        pending_count_next[register_index] = pending_count[register_index];
      end
      if (long_set[register_index]) begin
        pending_long_next[register_index] = 1'b1;
      end else if (long_clear[register_index]) begin
        pending_long_next[register_index] = 1'b0;
      end else begin
        pending_long_next[register_index] = pending_long[register_index];
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_count <= '0;
      pending_long <= '0;
      pending <= 32'd0;
    end else begin
      pending_count <= pending_count_next;
      pending_long <= pending_long_next;
      for (int register_index = 1; register_index < 32; register_index++) begin
        pending[register_index] <= (pending_count_next[register_index] != 2'd0) || pending_long_next[register_index];
      end
    end
  end

  // ISSUED INSTRUCTION
  // An interrupt stops the pick, so the oldest slot can share the mux.
  logic [3:0]  oldest_pending_onehot;
  logic [3:0]  source_onehot;
  logic [1:0]  source_slot;
  logic [31:0] source_word;
  logic [4:0]  source_rs1;
  logic [4:0]  source_rs2;
  logic [4:0]  source_rd;
  logic [8:0]  source_flags;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      oldest_pending_onehot[slot] = slot_pending[slot] && ((slot_pending & ((4'd1 << slot) - 4'd1)) == 4'd0);
    end
  end

  assign source_onehot = interrupt_hold ? oldest_pending_onehot : picked_onehot;
  assign source_slot = {source_onehot[3] || source_onehot[2], source_onehot[3] || source_onehot[1]};

  always_comb begin
    source_word = 32'd0;
    source_rs1 = 5'd0;
    source_rs2 = 5'd0;
    source_rd = 5'd0;
    source_flags = 9'd0;
    for (int slot = 0; slot < 4; slot++) begin
      source_word = source_word | (slot_word[slot] & {32{source_onehot[slot]}});
      source_rs1 = source_rs1 | (slot_rs1[slot] & {5{source_onehot[slot]}});
      source_rs2 = source_rs2 | (slot_rs2[slot] & {5{source_onehot[slot]}});
      source_rd = source_rd | (slot_rd[slot] & {5{source_onehot[slot]}});
      source_flags = source_flags | ({slot_illegal[slot], slot_use_rs1[slot], slot_use_rs2[slot], slot_write_rd[slot],
                                      slot_memory[slot], slot_subword_store[slot], slot_barrier[slot], slot_divide[slot],
                                      slot_csr[slot]} & {9{source_onehot[slot]}});
    end
  end

  assign issue_valid = real_issue || dummy_now || interrupt_now;
  assign issue_dummy = dummy_now;
  assign issue_interrupt = interrupt_now;
  assign issue_interrupt_index = interrupt_index;
  assign issue_instruction = source_word;
  assign issue_pc = {window_address, source_slot};
  assign issue_fetch_fault = window_fault && !dummy_now && !interrupt_now;
  assign issue_illegal = source_flags[8] && real_issue;
  assign issue_rs1 = source_rs1;
  assign issue_rs2 = source_rs2;
  assign issue_rd = source_rd;
  assign issue_use_rs1 = source_flags[7] && real_issue;
  assign issue_use_rs2 = source_flags[6] && real_issue;
  assign issue_write_rd = source_flags[5] && real_issue;
  assign issue_memory = source_flags[4] && real_issue;
  assign issue_subword_store = source_flags[3] && real_issue;
  assign issue_barrier = (source_flags[2] && real_issue) || interrupt_now;
  assign issue_divide = source_flags[1] && real_issue;
  assign issue_csr = source_flags[0] && real_issue;

  // Dummy fields, drawn from the bits that the pick and the decision leave alone.
  assign issue_dummy_operation = random[20:17];
  assign issue_shadow_source = random[25:21];
  assign issue_shadow_target = random[30:26];
  assign issue_random_word = random[62:31];
  assign issue_dummy_detail = random[64:63];

endmodule
