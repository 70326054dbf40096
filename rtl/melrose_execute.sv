// Execute stage: bypass, ALU, branches, address generation and unit starts.
module melrose_execute (
  input  logic        clk,
  input  logic        execute_clk,          // execute stage clock, runs on advance
  input  logic        operand_clk,          // operand registers, also refreshed while held
  input  logic        core_rst_n,
  input  logic        advance_read,
  input  logic        advance,
  input  logic        advance_memory,
  input  logic        advance_writeback,
  input  logic        flush,                // younger work is discarded at this edge
  input  logic        kill,                 // a manager error removes the instruction in execute

  input  logic        decoded_valid,
  input  logic        decoded_dummy,
  input  logic        decoded_interrupt,
  input  logic [3:0]  decoded_interrupt_index,
  input  logic        decoded_fetch_fault,
  input  logic        decoded_illegal,
  input  logic        decoded_csr_illegal,
  input  logic [31:2] decoded_pc,
  input  logic [31:0] decoded_instruction,
  input  logic [31:0] decoded_operand_a,
  input  logic [31:0] decoded_operand_b,
  input  logic [31:0] decoded_immediate,
  input  logic [4:0]  decoded_rs1,
  input  logic [4:0]  decoded_rs2,
  input  logic        decoded_use_rs1,
  input  logic        decoded_use_rs2,
  input  logic [4:0]  decoded_rd,
  input  logic        decoded_write_rd,
  input  logic [3:0]  decoded_alu_operation,
  input  logic        decoded_a_pc,
  input  logic        decoded_a_zero,
  input  logic        decoded_b_immediate,
  input  logic        decoded_branch,
  input  logic        decoded_jal,
  input  logic        decoded_jalr,
  input  logic        decoded_load,
  input  logic        decoded_store,
  input  logic        decoded_multiply,
  input  logic        decoded_divide,
  input  logic        decoded_csr,
  input  logic        decoded_sha,
  input  logic        decoded_aes,
  input  logic        decoded_ecall,
  input  logic        decoded_ebreak,
  input  logic        decoded_mret,
  input  logic        decoded_fence_i,
  input  logic        decoded_barrier,
  input  logic [2:0]  decoded_funct3,
  input  logic [2:0]  decoded_crypto_operation,
  input  logic [1:0]  decoded_crypto_select,

  input  logic        replay_valid,
  input  logic        replay_select,        // replay_valid without the flush term
  input  logic        replay_store,
  input  logic [2:0]  replay_funct3,
  input  logic [31:0] replay_address,
  input  logic [31:0] replay_data,
  input  logic [4:0]  replay_rd,
  input  logic        replay_write_rd,
  input  logic [31:2] replay_pc,

  input  logic        memory_forward_valid,
  input  logic [4:0]  memory_forward_rd,
  input  logic [31:0] memory_forward_value,
  input  logic        writeback_forward_valid,
  input  logic [4:0]  writeback_forward_rd,
  input  logic [31:0] writeback_forward_value,
  input  logic        writeback_forward_next_valid,
  input  logic [4:0]  writeback_forward_next_rd,

  input  logic        park_needed,          // an access to the manager is outstanding
  output logic        replay_trap,          // a replayed access faults, so the younger parked ones die
  output logic        replay_trap_load,     // and its own destination is no longer pending

  output logic        csr_commit,
  output logic [11:0] csr_address,
  output logic [1:0]  csr_funct3,
  output logic [31:0] csr_write_data,
  output logic        csr_write,
  input  logic [31:0] csr_read_data,
  output logic        trap_valid,
  output logic        trap_interrupt,
  output logic [4:0]  trap_code,
  output logic [31:2] trap_pc,
  output logic [31:0] trap_value,
  output logic        mret_valid,
  input  logic [31:2] trap_vector,
  input  logic [31:2] return_address,

  output logic        redirect_valid,
  output logic        redirect_fetch,       // redirect_valid, copy for fetch alone
  output logic [31:2] redirect_target,
  output logic        redirect_in_window,   // the target lies in the code window
  output logic        redirect_possible,

  output logic        ram_request,
  output logic        ram_key,
  output logic        ram_write,
  output logic [10:0] ram_word,
  output logic [31:0] ram_data,

  output logic        manager_request,
  output logic        manager_write,
  output logic [1:0]  manager_size,
  output logic [31:0] manager_address,
  output logic [31:0] manager_data,
  output logic        manager_load,
  output logic [2:0]  manager_funct3,
  output logic [4:0]  manager_rd,
  output logic [31:2] manager_pc,

  output logic        park_valid,
  output logic        park_store,
  output logic [2:0]  park_funct3,
  output logic [31:0] park_address,
  output logic [31:0] park_data,
  output logic [4:0]  park_rd,
  output logic        park_write_rd,
  output logic [31:2] park_pc,

  output logic        long_set_valid,
  output logic [4:0]  long_set_rd,

  output logic        divide_busy,
  output logic        divide_done,
  output logic        divide_done_next,
  output logic [31:0] divide_result,
  output logic [4:0]  divide_rd,
  input  logic        divide_take,
  output logic [31:0] multiply_result,
  output logic [31:0] aes_result,
  output logic        crypto_present,

  output logic        next_valid,
  output logic        next_dummy,
  output logic        next_retire,
  output logic [4:0]  next_rd,
  output logic        next_write,
  output logic [31:0] next_value,
  output logic        next_value_ready,     // next_value is final in the memory stage
  output logic        next_load,
  output logic        next_multiply,
  output logic        next_aes,
  output logic [2:0]  next_bank,
  output logic [1:0]  next_offset,
  output logic [2:0]  next_funct3,
  output logic        next_merge,
  output logic        next_merge_key,
  output logic [10:0] next_merge_word,
  output logic [31:0] next_store_data,
  output logic        next_clear_long,

  output logic        execute_valid,
  output logic        execute_memory,
  output logic        execute_subword_store,
  output logic        execute_barrier,
  output logic        execute_divide
);

  // STAGE REGISTER
  logic        stage_valid;
  logic        stage_dummy;
  logic        stage_replay;
  logic        stage_interrupt;
  logic [3:0]  stage_interrupt_index;
  logic        stage_fetch_fault;
  logic        stage_illegal;
  logic        stage_csr_illegal;
  logic [31:2] stage_pc;
  logic [31:0] stage_instruction;
  logic [31:0] stage_immediate;
  logic [4:0]  stage_rs1;
  logic [4:0]  stage_rs2;
  logic        stage_use_rs1;
  logic        stage_use_rs2;
  logic [4:0]  stage_rd;
  logic        stage_write_rd;
  logic [3:0]  stage_alu_operation;
  logic        stage_a_pc;
  logic        stage_a_zero;
  logic        stage_b_immediate;
  logic        stage_branch;
  logic        stage_jal;
  logic        stage_jalr;
  logic        stage_load;
  logic        stage_store;
  logic        stage_multiply;
  logic        stage_divide;
  logic        stage_csr;
  logic        stage_sha;
  logic        stage_aes;
  logic        stage_ecall;
  logic        stage_ebreak;
  logic        stage_mret;
  logic        stage_fence_i;
  logic        stage_barrier;
  logic [2:0]  stage_funct3;
  logic [2:0]  stage_crypto_operation;
  logic [1:0]  stage_crypto_select;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_ff @(posedge execute_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
      stage_dummy <= 1'b0;
      stage_replay <= 1'b0;
      stage_interrupt <= 1'b0;
      stage_interrupt_index <= 4'd0;
      stage_fetch_fault <= 1'b0;
      stage_illegal <= 1'b0;
      stage_csr_illegal <= 1'b0;
      stage_pc <= 30'd0;
      stage_instruction <= 32'd0;
      stage_immediate <= 32'd0;
      stage_rs1 <= 5'd0;
      stage_rs2 <= 5'd0;
      stage_use_rs1 <= 1'b0;
      stage_use_rs2 <= 1'b0;
      stage_rd <= 5'd0;
      stage_write_rd <= 1'b0;
      stage_alu_operation <= 4'd0;
      stage_a_pc <= 1'b0;
      stage_a_zero <= 1'b0;
      stage_b_immediate <= 1'b0;
      stage_branch <= 1'b0;
      stage_jal <= 1'b0;
      stage_jalr <= 1'b0;
      stage_load <= 1'b0;
      stage_store <= 1'b0;
      stage_multiply <= 1'b0;
      stage_divide <= 1'b0;
      stage_csr <= 1'b0;
      stage_sha <= 1'b0;
      stage_aes <= 1'b0;
      stage_ecall <= 1'b0;
      stage_ebreak <= 1'b0;
      stage_mret <= 1'b0;
      stage_fence_i <= 1'b0;
      stage_barrier <= 1'b0;
      stage_funct3 <= 3'd0;
      stage_crypto_operation <= 3'd0;
      stage_crypto_select <= 2'd0;
    end else if (replay_select) begin
      stage_valid <= replay_valid;
      stage_dummy <= 1'b0;
      stage_replay <= 1'b1;
      stage_interrupt <= 1'b0;
      stage_fetch_fault <= 1'b0;
      stage_illegal <= 1'b0;
      stage_csr_illegal <= 1'b0;
      stage_pc <= replay_pc;
      stage_immediate <= 32'd0;
      stage_use_rs1 <= 1'b0;
      stage_use_rs2 <= 1'b0;
      stage_rd <= replay_rd;
      stage_write_rd <= replay_write_rd;
      stage_branch <= 1'b0;
      stage_jal <= 1'b0;
      stage_jalr <= 1'b0;
      stage_load <= !replay_store;
      stage_store <= replay_store;
      stage_multiply <= 1'b0;
      stage_divide <= 1'b0;
      stage_csr <= 1'b0;
      stage_sha <= 1'b0;
      stage_aes <= 1'b0;
      stage_ecall <= 1'b0;
      stage_ebreak <= 1'b0;
      stage_mret <= 1'b0;
      stage_fence_i <= 1'b0;
      stage_barrier <= 1'b0;
      stage_funct3 <= replay_funct3;
    end else begin
      stage_valid <= decoded_valid && advance_read && !flush;
      stage_dummy <= decoded_dummy;
      stage_replay <= 1'b0;
      stage_interrupt <= decoded_interrupt;
      stage_interrupt_index <= decoded_interrupt_index;
      stage_fetch_fault <= decoded_fetch_fault;
      stage_illegal <= decoded_illegal;
      stage_csr_illegal <= decoded_csr_illegal;
      stage_pc <= decoded_pc;
      stage_instruction <= decoded_instruction;
      stage_immediate <= decoded_immediate;
      stage_rs1 <= decoded_rs1;
      stage_rs2 <= decoded_rs2;
      stage_use_rs1 <= decoded_use_rs1;
      stage_use_rs2 <= decoded_use_rs2;
      stage_rd <= decoded_rd;
      stage_write_rd <= decoded_write_rd;
      stage_alu_operation <= decoded_alu_operation;
      stage_a_pc <= decoded_a_pc;
      stage_a_zero <= decoded_a_zero;
      stage_b_immediate <= decoded_b_immediate;
      stage_branch <= decoded_branch;
      stage_jal <= decoded_jal;
      stage_jalr <= decoded_jalr;
      stage_load <= decoded_load;
      stage_store <= decoded_store;
      stage_multiply <= decoded_multiply;
      stage_divide <= decoded_divide;
      stage_csr <= decoded_csr;
      stage_sha <= decoded_sha;
      stage_aes <= decoded_aes;
      stage_ecall <= decoded_ecall;
      stage_ebreak <= decoded_ebreak;
      stage_mret <= decoded_mret;
      stage_fence_i <= decoded_fence_i;
      stage_barrier <= decoded_barrier;
      stage_funct3 <= decoded_funct3;
      stage_crypto_operation <= decoded_crypto_operation;
      stage_crypto_select <= decoded_crypto_select;
    end
  end

  // BYPASS
  // The selects are worked out a cycle ahead from the registers that will
  // hold the consumer and its producers, so execute only muxes. A producer
  // that traps is still claimed, which is harmless because the trap flushes
  // the consumer too.
  logic        consumer_use_rs1;
  logic        consumer_use_rs2;
  logic [4:0]  consumer_rs1;
  logic [4:0]  consumer_rs2;
  logic        memory_producer;
  logic [4:0]  memory_producer_rd;
  logic        forward_a_memory;
  logic        forward_a_writeback;
  logic        forward_b_memory;
  logic        forward_b_writeback;
  logic        forward_a_none;
  logic        forward_b_none;
  logic        forward_a_writeback_any;   // writeback match, memory match or not
  logic        forward_b_writeback_any;
  logic        match_a_memory;
  logic        match_a_writeback;
  logic        match_b_memory;
  logic        match_b_writeback;

  always_comb begin
    if (!(advance || kill)) begin
      consumer_use_rs1 = stage_use_rs1;
      consumer_use_rs2 = stage_use_rs2;
      consumer_rs1 = stage_rs1;
      consumer_rs2 = stage_rs2;
    end else if (replay_select) begin
      consumer_use_rs1 = 1'b0;
      consumer_use_rs2 = 1'b0;
      consumer_rs1 = stage_rs1;
      consumer_rs2 = stage_rs2;
    end else begin
      consumer_use_rs1 = decoded_use_rs1;
      consumer_use_rs2 = decoded_use_rs2;
      consumer_rs1 = decoded_rs1;
      consumer_rs2 = decoded_rs2;
    end
  end

  assign memory_producer = advance_memory
    ? (stage_valid && advance && !stage_dummy && stage_write_rd && !stage_load && !stage_store
       && !stage_multiply && !stage_aes && !stage_divide)
    : memory_forward_valid;
  assign memory_producer_rd = advance_memory ? stage_rd : memory_forward_rd;

  assign match_a_memory = consumer_use_rs1 && memory_producer && (memory_producer_rd == consumer_rs1);
  assign match_a_writeback = consumer_use_rs1 && writeback_forward_next_valid && (writeback_forward_next_rd == consumer_rs1);
  assign match_b_memory = consumer_use_rs2 && memory_producer && (memory_producer_rd == consumer_rs2);
  assign match_b_writeback = consumer_use_rs2 && writeback_forward_next_valid && (writeback_forward_next_rd == consumer_rs2);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      forward_a_memory <= 1'b0;
      forward_a_writeback <= 1'b0;
      forward_a_none <= 1'b1;
      forward_b_memory <= 1'b0;
      forward_b_writeback <= 1'b0;
      forward_b_none <= 1'b1;
      forward_a_writeback_any <= 1'b0;
      forward_b_writeback_any <= 1'b0;
    end else begin
      forward_a_memory <= match_a_memory;
      forward_a_writeback <= match_a_writeback && !match_a_memory;
      forward_a_none <= !match_a_memory && !match_a_writeback;
      forward_b_memory <= match_b_memory;
      forward_b_writeback <= match_b_writeback && !match_b_memory;
      forward_b_none <= !match_b_memory && !match_b_writeback;
      forward_a_writeback_any <= match_a_writeback;
      forward_b_writeback_any <= match_b_writeback;
    end
  end

  // While the stage is held the operand registers take the bypassed values,
  // because the producer can retire before the stage moves on.
  logic [31:0] source_a;
  logic [31:0] source_b;

  assign source_a = ({32{forward_a_memory}} & memory_forward_value)
                  | ({32{forward_a_writeback}} & writeback_forward_value)
                  | ({32{!forward_a_memory && !forward_a_writeback}} & operand_a);
  assign source_b = ({32{forward_b_memory}} & memory_forward_value)
                  | ({32{forward_b_writeback}} & writeback_forward_value)
                  | ({32{!forward_b_memory && !forward_b_writeback}} & operand_b);

  // The address and the store data get their own copies of the bypass mux,
  // through the registered no-forward selects, to take them off the heavily
  // loaded operand nets that feed the ALU and the units.
  logic [31:0] address_base;
  logic [31:0] store_source;

  assign address_base = ({32{forward_a_memory}} & memory_forward_value)
                      | ({32{forward_a_writeback}} & writeback_forward_value)
                      | ({32{forward_a_none}} & operand_a);
  assign store_source = ({32{forward_b_memory}} & memory_forward_value)
                      | ({32{forward_b_writeback}} & writeback_forward_value)
                      | ({32{forward_b_none}} & operand_b);

  // The divider and the fetch copy of the branch compare get a third copy,
  // built as a priority mux on the raw writeback match so that synthesis
  // keeps it apart from the other two.
  logic [31:0] compare_a;
  logic [31:0] compare_b;

  always_comb begin
    if (forward_a_memory) begin
      compare_a = memory_forward_value;
    end else if (forward_a_writeback_any) begin
      compare_a = writeback_forward_value;
    end else begin
      compare_a = operand_a;
    end
    if (forward_b_memory) begin
      compare_b = memory_forward_value;
    end else if (forward_b_writeback_any) begin
      compare_b = writeback_forward_value;
    end else begin
      compare_b = operand_b;
    end
  end

  always_ff @(posedge operand_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      operand_a <= 32'd0;
      operand_b <= 32'd0;
    end else if (replay_select) begin
      operand_a <= replay_address;
      operand_b <= replay_data;
    end else if (advance) begin
      operand_a <= decoded_operand_a;
      operand_b <= decoded_operand_b;
    end else begin
      operand_a <= source_a;
      operand_b <= source_b;
    end
  end

  // ALU
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic [31:0] alu_result;

  assign alu_a = stage_a_pc ? {stage_pc, 2'b00} : (stage_a_zero ? 32'd0 : source_a);
  assign alu_b = stage_b_immediate ? stage_immediate : source_b;

  melrose_alu u_alu (
    .operand_a (alu_a),
    .operand_b (alu_b),
    .operation (stage_alu_operation),
    .result    (alu_result)
  );

  // BRANCH RESOLVE
  logic        equal;
  logic        less_signed;
  logic        less_unsigned;
  logic        condition;
  logic        taken;
  logic [31:0] jump_base;
  logic [31:0] target;
  logic [31:0] link;

  assign equal = (source_a == source_b);
  assign less_unsigned = (source_a < source_b);
  assign less_signed = (source_a[31] != source_b[31]) ? source_a[31] : less_unsigned;

  always_comb begin
    case (stage_funct3)
      3'd0: condition = equal;
      3'd1: condition = !equal;
      3'd4: condition = less_signed;
      3'd5: condition = !less_signed;
      3'd6: condition = less_unsigned;
      3'd7: condition = !less_unsigned;
      default: condition = 1'b0;
    endcase
  end

  logic [31:0] address;

  // Branch and jal targets come from registered operands only. A jalr
  // shares the address adder.
  assign taken = (stage_branch && condition) || stage_jal || stage_jalr;
  assign jump_base = {stage_pc, 2'b00} + stage_immediate;
  assign target = stage_jalr ? {address[31:1], 1'b0} : jump_base;
  assign link = {stage_pc, 2'b00} + 32'd4;

  // ADDRESS GENERATION
  logic        memory_operation;
  logic        misaligned;
  logic        code_window;
  logic        data_window;
  logic        key_window;
  logic [31:0] store_data;

  assign memory_operation = stage_load || stage_store;
  assign address = address_base + stage_immediate;
  assign misaligned = ((stage_funct3[1:0] == 2'd1) && address[0]) || ((stage_funct3[1:0] == 2'd2) && (address[1:0] != 2'd0));

  // Window checks test the sum against each window base without carrying
  // through the adder. Bit i of a + b equals bit i of k exactly when
  // a ^ b ^ k there equals the carry that k implies from the bit below,
  // and only the carry into the lowest compared bit needs a real add.
  localparam logic [31:0] CODE_BASE = 32'h0000_0000;
  localparam logic [31:0] DATA_BASE = 32'h1000_0000;
  localparam logic [31:0] KEY_BASE = 32'h1800_0000;

  logic [31:0] code_carry;
  logic [31:0] data_carry;
  logic [31:0] key_carry;
  logic [14:0] code_low_sum;
  logic [13:0] data_low_sum;
  logic [11:0] key_low_sum;

  assign code_carry = (address_base & stage_immediate) | ((address_base | stage_immediate) & ~CODE_BASE);
  assign data_carry = (address_base & stage_immediate) | ((address_base | stage_immediate) & ~DATA_BASE);
  assign key_carry = (address_base & stage_immediate) | ((address_base | stage_immediate) & ~KEY_BASE);
  assign code_low_sum = {1'b0, address_base[13:0]} + {1'b0, stage_immediate[13:0]};
  assign data_low_sum = {1'b0, address_base[12:0]} + {1'b0, stage_immediate[12:0]};
  assign key_low_sum = {1'b0, address_base[10:0]} + {1'b0, stage_immediate[10:0]};

  assign code_window = ((address_base[31:14] ^ stage_immediate[31:14] ^ CODE_BASE[31:14]) == {code_carry[30:14], code_low_sum[14]});
  assign data_window = ((address_base[31:13] ^ stage_immediate[31:13] ^ DATA_BASE[31:13]) == {data_carry[30:13], data_low_sum[13]});
  assign key_window = ((address_base[31:11] ^ stage_immediate[31:11] ^ KEY_BASE[31:11]) == {key_carry[30:11], key_low_sum[11]});

  always_comb begin
    case (stage_funct3[1:0])
      2'd0: store_data = {4{store_source[7:0]}};
      2'd1: store_data = {2{store_source[15:0]}};
      default: store_data = store_source;
    endcase
  end

  // COMMIT CONDITIONS
  logic fire;
  logic real_fire;
  logic park;
  logic memory_fault;
  logic memory_go;
  logic ram_access;
  logic target_misaligned;

  assign fire = stage_valid && advance && !kill;
  assign real_fire = fire && !stage_dummy;
  assign park = real_fire && memory_operation && !stage_replay && park_needed;
  assign memory_fault = real_fire && memory_operation && !park && (misaligned || code_window);
  assign memory_go = real_fire && memory_operation && !park && !misaligned && !code_window;
  assign ram_access = data_window || key_window;
  assign target_misaligned = taken && target[1];

  // CSR ACCESS
  assign csr_address = stage_instruction[31:20];
  assign csr_funct3 = stage_funct3[1:0];
  assign csr_write_data = stage_funct3[2] ? stage_immediate : source_a;
  assign csr_write = (stage_funct3[1:0] == 2'd1) || (stage_instruction[19:15] != 5'd0);
  assign csr_commit = real_fire && stage_csr && !stage_csr_illegal;

  // A write of minstret or minstreth is done instead of the writing
  // instruction's own increment, so that instruction is not counted.
  logic counter_write;

  assign counter_write = stage_csr && csr_write && ((csr_address == 12'hB02) || (csr_address == 12'hB82));

  // TRAPS
  always_comb begin
    trap_interrupt = 1'b0;
    trap_code = 5'd0;
    trap_value = 32'd0;
    if (stage_interrupt) begin
      trap_interrupt = 1'b1;
      trap_code = {1'b1, stage_interrupt_index};
    end else if (stage_fetch_fault) begin
      trap_code = 5'd1;
      trap_value = {stage_pc, 2'b00};
    end else if (stage_illegal || (stage_csr && stage_csr_illegal)) begin
      trap_code = 5'd2;
      trap_value = stage_instruction;
    end else if (stage_ebreak) begin
      trap_code = 5'd3;
    end else if (stage_ecall) begin
      trap_code = 5'd11;
    end else if (target_misaligned) begin
      trap_code = 5'd0;
      trap_value = target;
    end else begin
      trap_code = {2'b00, 1'b1, stage_store, !misaligned};
      trap_value = address;
    end
  end

  assign trap_valid = real_fire && (stage_interrupt || stage_fetch_fault || stage_illegal || (stage_csr && stage_csr_illegal)
                                    || stage_ebreak || stage_ecall || target_misaligned || memory_fault);
  assign trap_pc = stage_pc;
  assign replay_trap = trap_valid && stage_replay;
  assign replay_trap_load = replay_trap && stage_load && stage_write_rd;
  assign mret_valid = real_fire && stage_mret;

  // REDIRECT
  // The target is chosen from stage flags alone, so the compare and the
  // address check only decide whether a redirect happens. A load or store
  // redirects only when it faults, and a jump to a misaligned target only
  // when it traps, so both take the vector.
  logic jump;
  logic to_vector;

  assign jump = stage_branch || stage_jal || stage_jalr;
  assign to_vector = stage_interrupt || stage_fetch_fault || stage_illegal || (stage_csr && stage_csr_illegal)
                  || stage_ebreak || stage_ecall || memory_operation || (jump && target[1]);
  assign redirect_valid = trap_valid || mret_valid || (real_fire && (taken || stage_fence_i));

  // Fetch takes the redirect from its own compare and trap terms, because
  // the flush net that redirect_valid drives is too heavily loaded for the
  // code RAM address setup.
  logic fetch_equal;
  logic fetch_less_signed;
  logic fetch_less_unsigned;
  logic fetch_condition;

  assign fetch_equal = (compare_a == compare_b);
  assign fetch_less_unsigned = (compare_a < compare_b);
  assign fetch_less_signed = (compare_a[31] != compare_b[31]) ? compare_a[31] : fetch_less_unsigned;

  always_comb begin
    case (stage_funct3)
      3'd0: fetch_condition = fetch_equal;
      3'd1: fetch_condition = !fetch_equal;
      3'd4: fetch_condition = fetch_less_signed;
      3'd5: fetch_condition = !fetch_less_signed;
      3'd6: fetch_condition = fetch_less_unsigned;
      3'd7: fetch_condition = !fetch_less_unsigned;
      default: fetch_condition = 1'b0;
    endcase
  end

  logic fetch_taken;
  logic fetch_trap;

  assign fetch_taken = (stage_branch && fetch_condition) || stage_jal || stage_jalr;
  assign fetch_trap = real_fire && (stage_interrupt || stage_fetch_fault || stage_illegal || (stage_csr && stage_csr_illegal)
                                    || stage_ebreak || stage_ecall || (fetch_taken && target[1]) || memory_fault);
  assign redirect_fetch = fetch_trap || mret_valid || (real_fire && (fetch_taken || stage_fence_i));

  always_comb begin
    if (to_vector) begin
      redirect_target = trap_vector;
    end else if (stage_mret) begin
      redirect_target = return_address;
    end else if (jump) begin
      redirect_target = target[31:2];
    end else begin
      redirect_target = link[31:2];
    end
  end

  // Fetch gets the code window check of each target separately, so that it
  // needs no compare on the selected target. A jalr target uses the window
  // check of the address adder.
  logic vector_in_window;
  logic return_in_window;
  logic jump_in_window;
  logic link_in_window;

  assign vector_in_window = (trap_vector[31:14] == 18'd0);
  assign return_in_window = (return_address[31:14] == 18'd0);
  assign jump_in_window = stage_jalr ? code_window : (jump_base[31:14] == 18'd0);
  assign link_in_window = (link[31:14] == 18'd0);

  always_comb begin
    if (to_vector) begin
      redirect_in_window = vector_in_window;
    end else if (stage_mret) begin
      redirect_in_window = return_in_window;
    end else if (jump) begin
      redirect_in_window = jump_in_window;
    end else begin
      redirect_in_window = link_in_window;
    end
  end

  assign redirect_possible = stage_valid && !stage_dummy && (stage_barrier || memory_operation);

  // DATA AND KEY RAM
  assign ram_request = memory_go && ram_access;
  assign ram_key = key_window;
  assign ram_write = stage_store && (stage_funct3[1:0] == 2'd2);
  assign ram_word = key_window ? {2'b00, address[10:2]} : address[12:2];
  assign ram_data = store_data;

  // AHB MANAGER
  assign manager_request = memory_go && !ram_access;
  assign manager_write = stage_store;
  assign manager_size = stage_funct3[1:0];
  assign manager_address = address;
  assign manager_data = store_data;
  assign manager_load = stage_load;
  assign manager_funct3 = stage_funct3;
  assign manager_rd = stage_rd;
  assign manager_pc = stage_pc;

  // PARKING BEHIND THE MANAGER
  assign park_valid = park;
  assign park_store = stage_store;
  assign park_funct3 = stage_funct3;
  assign park_address = address;
  assign park_data = store_source;
  assign park_rd = stage_rd;
  assign park_write_rd = stage_write_rd;
  assign park_pc = stage_pc;

  // MULTIPLY, DIVIDE, CRYPTO
  logic        divide_start;
  logic [31:0] sha_result;

  assign divide_start = real_fire && stage_divide;

  melrose_mul u_mul (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .advance_ex (advance),
    .advance_me (advance_memory),
    .op         (stage_funct3[1:0]),
    .a          (source_a),
    .b          (source_b),
    .result     (multiply_result)
  );

  melrose_div u_div (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .start      (divide_start),
    .op         (stage_funct3[1:0]),
    .a          (compare_a),
    .b          (compare_b),
    .busy       (divide_busy),
    .done       (divide_done),
    .done_next  (divide_done_next),
    .result     (divide_result),
    .take       (divide_take)
  );

  melrose_crypto u_crypto (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .advance_ex (advance),
    .op         (stage_crypto_operation),
    .bs         (stage_crypto_select),
    .rs1        (source_a),
    .rs2        (source_b),
    .sha_result (sha_result),
    .aes_result (aes_result),
    .present    (crypto_present)
  );

  logic [4:0] divide_destination;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divide_destination <= 5'd0;
    end else if (divide_start) begin
      divide_destination <= stage_rd;
    end
  end

  assign divide_rd = divide_destination;

  // Destinations that stay pending until their late result is written.
  assign long_set_valid = stage_write_rd && (divide_start || (manager_request && stage_load) || (park && stage_load));
  assign long_set_rd = stage_rd;

  // RESULT
  logic stays_in_pipe;

  assign stays_in_pipe = !trap_valid && !park && !stage_divide && !(memory_go && !ram_access);

  always_comb begin
    if (stage_jal || stage_jalr) begin
      next_value = link;
    end else if (stage_csr) begin
      next_value = csr_read_data;
    end else if (stage_sha) begin
      next_value = sha_result;
    end else begin
      next_value = alu_result;
    end
  end

  assign next_valid = fire;
  assign next_dummy = stage_dummy;
  assign next_retire = real_fire && !trap_valid && !park && !counter_write;
  assign next_rd = stage_rd;
  assign next_write = stage_write_rd && (stage_dummy || stays_in_pipe);
  assign next_value_ready = !stage_load && !stage_multiply && !stage_aes;
  assign next_load = stage_load && memory_go && ram_access;
  assign next_multiply = stage_multiply;
  assign next_aes = stage_aes;
  assign next_bank = key_window ? {2'b10, address[2]} : {1'b0, address[3:2]};
  assign next_offset = address[1:0];
  assign next_funct3 = stage_funct3;
  assign next_merge = stage_store && (stage_funct3[1:0] != 2'd2) && memory_go && ram_access;
  assign next_merge_key = key_window;
  assign next_merge_word = ram_word;
  assign next_store_data = store_data;
  assign next_clear_long = stage_replay && stage_load;

  // STATUS
  assign execute_valid = stage_valid && !stage_dummy;
  assign execute_memory = execute_valid && memory_operation;
  assign execute_subword_store = execute_valid && stage_store && (stage_funct3[1:0] != 2'd2);
  assign execute_barrier = execute_valid && stage_barrier;
  assign execute_divide = execute_valid && stage_divide;

endmodule
