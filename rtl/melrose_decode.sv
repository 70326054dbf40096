// Read stage: register and shadow file read, decode and immediates.
module melrose_decode (
  input  logic        clk,
  input  logic        read_clk,            // read stage clock, runs on advance
  input  logic        core_rst_n,
  input  logic        advance,
  input  logic        flush,
  input  logic        crypto_present,

  input  logic        issue_valid,
  input  logic        issue_dummy,
  input  logic        issue_interrupt,
  input  logic [3:0]  issue_interrupt_index,
  input  logic [31:0] issue_instruction,
  input  logic [31:2] issue_pc,
  input  logic        issue_fetch_fault,
  input  logic        issue_illegal,
  input  logic [4:0]  issue_rs1,
  input  logic [4:0]  issue_rs2,
  input  logic [4:0]  issue_rd,
  input  logic        issue_use_rs1,
  input  logic        issue_use_rs2,
  input  logic        issue_write_rd,
  input  logic        issue_memory,
  input  logic        issue_subword_store,
  input  logic        issue_barrier,
  input  logic        issue_divide,
  input  logic        issue_csr,
  input  logic [3:0]  issue_dummy_operation,
  input  logic [4:0]  issue_shadow_source,
  input  logic [4:0]  issue_shadow_target,
  input  logic [31:0] issue_random_word,
  input  logic [1:0]  issue_dummy_detail,

  output logic [4:0]  register_read_a,
  output logic [4:0]  register_read_b,
  input  logic [31:0] register_data_a,
  input  logic [31:0] register_data_b,
  output logic [4:0]  shadow_read,
  input  logic [31:0] shadow_data,
  input  logic        writeback_enable,
  input  logic [4:0]  writeback_address,
  input  logic [31:0] writeback_data,

  output logic        read_valid,          // a real instruction sits in the read stage
  output logic        read_memory,
  output logic        read_subword_store,
  output logic        read_barrier,
  output logic        read_divide,
  output logic        read_csr,

  output logic        decoded_valid,
  output logic        decoded_dummy,
  output logic        decoded_interrupt,
  output logic [3:0]  decoded_interrupt_index,
  output logic        decoded_fetch_fault,
  output logic        decoded_illegal,
  output logic [31:2] decoded_pc,
  output logic [31:0] decoded_instruction,
  output logic [31:0] decoded_operand_a,
  output logic [31:0] decoded_operand_b,
  output logic [31:0] decoded_immediate,
  output logic [4:0]  decoded_rs1,
  output logic [4:0]  decoded_rs2,
  output logic        decoded_use_rs1,
  output logic        decoded_use_rs2,
  output logic [4:0]  decoded_rd,
  output logic        decoded_write_rd,
  output logic [3:0]  decoded_alu_operation,
  output logic        decoded_a_pc,
  output logic        decoded_a_zero,
  output logic        decoded_b_immediate,
  output logic        decoded_branch,
  output logic        decoded_jal,
  output logic        decoded_jalr,
  output logic        decoded_load,
  output logic        decoded_store,
  output logic        decoded_multiply,
  output logic        decoded_divide,
  output logic        decoded_csr,
  output logic        decoded_sha,
  output logic        decoded_aes,
  output logic        decoded_ecall,
  output logic        decoded_ebreak,
  output logic        decoded_mret,
  output logic        decoded_fence_i,
  output logic        decoded_barrier,
  output logic [2:0]  decoded_funct3,
  output logic [2:0]  decoded_crypto_operation,
  output logic [1:0]  decoded_crypto_select
);

  // READ STAGE REGISTER
  logic        stage_valid;
  logic        stage_dummy;
  logic        stage_interrupt;
  logic [3:0]  stage_interrupt_index;
  logic [31:0] stage_instruction;
  logic [31:2] stage_pc;
  logic        stage_fetch_fault;
  logic        stage_illegal;
  logic [4:0]  stage_rs1;
  logic [4:0]  stage_rs2;
  logic [4:0]  stage_rd;
  logic        stage_use_rs1;
  logic        stage_use_rs2;
  logic        stage_write_rd;
  logic        stage_memory;
  logic        stage_subword_store;
  logic        stage_barrier;
  logic        stage_divide;
  logic        stage_csr;
  logic [3:0]  stage_dummy_operation;
  logic [4:0]  stage_shadow_source;
  logic [4:0]  stage_shadow_target;
  logic [31:0] stage_random_word;
  logic [1:0]  stage_dummy_detail;

  // The valid bit runs on the ungated clock, so that a flush clears it while
  // the stage is held without reaching the gate enable. The other fields are
  // dead once it is clear.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
    end else if (flush) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= issue_valid;
    end
  end

  always_ff @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_dummy <= 1'b0;
      stage_interrupt <= 1'b0;
      stage_interrupt_index <= 4'd0;
      stage_instruction <= 32'd0;
      stage_pc <= 30'd0;
      stage_fetch_fault <= 1'b0;
      stage_illegal <= 1'b0;
      stage_rs1 <= 5'd0;
      stage_rs2 <= 5'd0;
      stage_rd <= 5'd0;
      stage_use_rs1 <= 1'b0;
      stage_use_rs2 <= 1'b0;
      stage_write_rd <= 1'b0;
      stage_memory <= 1'b0;
      stage_subword_store <= 1'b0;
      stage_barrier <= 1'b0;
      stage_divide <= 1'b0;
      stage_csr <= 1'b0;
      stage_dummy_operation <= 4'd0;
      stage_shadow_source <= 5'd0;
      stage_shadow_target <= 5'd0;
      stage_random_word <= 32'd0;
      stage_dummy_detail <= 2'd0;
    end else begin
      stage_dummy <= issue_dummy;
      stage_interrupt <= issue_interrupt;
      stage_interrupt_index <= issue_interrupt_index;
      stage_instruction <= issue_instruction;
      stage_pc <= issue_pc;
      stage_fetch_fault <= issue_fetch_fault;
      stage_illegal <= issue_illegal;
      stage_rs1 <= issue_rs1;
      stage_rs2 <= issue_rs2;
      stage_rd <= issue_rd;
      stage_use_rs1 <= issue_use_rs1;
      stage_use_rs2 <= issue_use_rs2;
      stage_write_rd <= issue_write_rd;
      stage_memory <= issue_memory;
      stage_subword_store <= issue_subword_store;
      stage_barrier <= issue_barrier;
      stage_divide <= issue_divide;
      stage_csr <= issue_csr;
      stage_dummy_operation <= issue_dummy_operation;
      stage_shadow_source <= issue_shadow_source;
      stage_shadow_target <= issue_shadow_target;
      stage_random_word <= issue_random_word;
      stage_dummy_detail <= issue_dummy_detail;
    end
  end

  logic real_instruction;

  assign real_instruction = stage_valid && !stage_dummy;
  assign read_valid = real_instruction;
  assign read_memory = real_instruction && stage_memory;
  assign read_subword_store = real_instruction && stage_subword_store;
  assign read_barrier = real_instruction && stage_barrier;
  assign read_divide = real_instruction && stage_divide;
  assign read_csr = real_instruction && stage_csr;

  // OPERANDS
  // The write in this cycle is taken through, because the register file
  // shows it only after the edge.
  logic [31:0] register_a;
  logic [31:0] register_b;

  assign register_read_a = stage_rs1;
  assign register_read_b = stage_rs2;
  assign shadow_read = stage_shadow_source;
  assign register_a = (writeback_enable && (writeback_address == stage_rs1) && (stage_rs1 != 5'd0)) ? writeback_data : register_data_a;
  assign register_b = (writeback_enable && (writeback_address == stage_rs2) && (stage_rs2 != 5'd0)) ? writeback_data : register_data_b;

  // IMMEDIATES
  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [31:0] immediate_i;
  logic [31:0] immediate_s;
  logic [31:0] immediate_b;
  logic [31:0] immediate_u;
  logic [31:0] immediate_j;

  assign opcode = stage_instruction[6:0];
  assign funct3 = stage_instruction[14:12];
  assign funct7 = stage_instruction[31:25];
  assign immediate_i = {{20{stage_instruction[31]}}, stage_instruction[31:20]};
  assign immediate_s = {{20{stage_instruction[31]}}, stage_instruction[31:25], stage_instruction[11:7]};
  assign immediate_b = {{19{stage_instruction[31]}}, stage_instruction[31], stage_instruction[7], stage_instruction[30:25], stage_instruction[11:8], 1'b0};
  assign immediate_u = {stage_instruction[31:12], 12'd0};
  assign immediate_j = {{11{stage_instruction[31]}}, stage_instruction[31], stage_instruction[19:12], stage_instruction[20], stage_instruction[30:21], 1'b0};

  // DECODE
  logic       inert;
  logic [3:0] dummy_alu;

  assign inert = stage_dummy || stage_interrupt || stage_fetch_fault || stage_illegal;

  always_comb begin
    case (stage_dummy_operation)
      4'd0: dummy_alu = 4'b0000;
      4'd1: dummy_alu = 4'b1000;
      4'd2: dummy_alu = 4'b0001;
      4'd3: dummy_alu = 4'b0010;
      4'd4: dummy_alu = 4'b0011;
      4'd5: dummy_alu = 4'b0100;
      4'd6: dummy_alu = 4'b0101;
      4'd7: dummy_alu = 4'b1101;
      4'd8: dummy_alu = 4'b0110;
      4'd9: dummy_alu = 4'b0111;
      4'd14: dummy_alu = 4'b0100;
      default: dummy_alu = 4'b0000;
    endcase
  end

  always_comb begin
    decoded_immediate = immediate_i;
    decoded_alu_operation = 4'b0000;
    decoded_a_pc = 1'b0;
    decoded_a_zero = 1'b0;
    decoded_b_immediate = 1'b0;
    decoded_branch = 1'b0;
    decoded_jal = 1'b0;
    decoded_jalr = 1'b0;
    decoded_load = 1'b0;
    decoded_store = 1'b0;
    decoded_multiply = 1'b0;
    decoded_divide = 1'b0;
    decoded_csr = 1'b0;
    decoded_sha = 1'b0;
    decoded_aes = 1'b0;
    decoded_ecall = 1'b0;
    decoded_ebreak = 1'b0;
    decoded_mret = 1'b0;
    decoded_fence_i = 1'b0;
    decoded_funct3 = funct3;
    decoded_crypto_operation = 3'b000;
    decoded_crypto_select = funct7[6:5];
    if (stage_dummy) begin
      decoded_alu_operation = dummy_alu;
      decoded_funct3 = {1'b0, stage_dummy_operation[1:0]};
      if ((stage_dummy_operation >= 4'd10) && (stage_dummy_operation <= 4'd13)) begin
        decoded_multiply = 1'b1;
        decoded_funct3 = {1'b0, 2'(stage_dummy_operation - 4'd10)};
      end
      if (crypto_present && (stage_dummy_operation == 4'd14)) begin
        decoded_sha = 1'b1;
        decoded_crypto_operation = {1'b0, stage_dummy_detail[1:0]};
      end
      if (crypto_present && (stage_dummy_operation == 4'd15)) begin
        decoded_aes = 1'b1;
        decoded_crypto_operation = {1'b1, stage_dummy_detail[1:0]};
        decoded_crypto_select = stage_random_word[1:0];
      end
    end else if (!inert) begin
      case (opcode)
        7'b0110111: begin
          decoded_immediate = immediate_u;
          decoded_a_zero = 1'b1;
          decoded_b_immediate = 1'b1;
        end
        7'b0010111: begin
          decoded_immediate = immediate_u;
          decoded_a_pc = 1'b1;
          decoded_b_immediate = 1'b1;
        end
        7'b1101111: begin
          decoded_immediate = immediate_j;
          decoded_jal = 1'b1;
        end
        7'b1100111: begin
          decoded_jalr = 1'b1;
        end
        7'b1100011: begin
          decoded_immediate = immediate_b;
          decoded_branch = 1'b1;
        end
        7'b0000011: begin
          decoded_load = 1'b1;
        end
        7'b0100011: begin
          decoded_immediate = immediate_s;
          decoded_store = 1'b1;
        end
        7'b0010011: begin
          decoded_b_immediate = 1'b1;
          if ((funct3 == 3'd1) && (funct7 == 7'b0001000)) begin
            decoded_sha = 1'b1;
            decoded_crypto_operation = {1'b0, !stage_instruction[21], stage_instruction[20]};
          end else if (funct3 == 3'd5) begin
            decoded_alu_operation = {funct7[5], funct3};
          end else begin
            decoded_alu_operation = {1'b0, funct3};
          end
        end
        7'b0110011: begin
          if (funct7 == 7'b0000001) begin
            decoded_multiply = !funct3[2];
            decoded_divide = funct3[2];
          end else if ((funct7 == 7'b0000000) || (funct7 == 7'b0100000)) begin
            decoded_alu_operation = {funct7[5], funct3};
          end else begin
            decoded_aes = 1'b1;
            decoded_crypto_operation = {1'b1, funct7[2:1]};
          end
        end
        7'b0001111: begin
          decoded_fence_i = funct3[0];
        end
        7'b1110011: begin
          decoded_immediate = {27'd0, stage_instruction[19:15]};
          if (funct3 != 3'd0) begin
            decoded_csr = 1'b1;
          end else begin
            decoded_ecall = (stage_instruction[31:20] == 12'h000);
            decoded_ebreak = (stage_instruction[31:20] == 12'h001);
            decoded_mret = (stage_instruction[31:20] == 12'h302);
          end
        end
        default: begin
          decoded_immediate = immediate_i;
        end
      endcase
    end
  end

  // TO EXECUTE
  assign decoded_valid = stage_valid;
  assign decoded_dummy = stage_dummy;
  assign decoded_interrupt = stage_interrupt;
  assign decoded_interrupt_index = stage_interrupt_index;
  assign decoded_fetch_fault = stage_fetch_fault;
  assign decoded_illegal = stage_illegal;
  assign decoded_pc = stage_pc;
  assign decoded_instruction = stage_instruction;
  assign decoded_operand_a = stage_dummy ? shadow_data : register_a;
  assign decoded_operand_b = stage_dummy ? stage_random_word : register_b;
  assign decoded_rs1 = stage_rs1;
  assign decoded_rs2 = stage_rs2;
  assign decoded_use_rs1 = stage_use_rs1 && !stage_dummy;
  assign decoded_use_rs2 = stage_use_rs2 && !stage_dummy;
  assign decoded_rd = stage_dummy ? stage_shadow_target : stage_rd;
  assign decoded_write_rd = stage_dummy || stage_write_rd;
  assign decoded_barrier = stage_barrier && !stage_dummy;

endmodule
