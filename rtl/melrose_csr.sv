// Machine-mode CSRs, traps, interrupts and pipeline alarm events.
module melrose_csr (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [15:0] irq,

  input  logic        csr_entered,          // a CSR instruction entered the read stage this cycle
  input  logic        csr_commit,
  input  logic [11:0] csr_address,
  input  logic [1:0]  csr_funct3,
  input  logic [31:0] csr_write_data,
  input  logic        csr_write,
  output logic [31:0] csr_read_data,
  input  logic [31:0] decoded_instruction,  // the instruction entering execute
  output logic        decoded_csr_illegal,

  input  logic        trap_valid,
  input  logic        trap_interrupt,
  input  logic [4:0]  trap_code,
  input  logic [31:2] trap_pc,
  input  logic [31:0] trap_value,
  input  logic        late_trap_valid,
  input  logic [4:0]  late_trap_code,
  input  logic [31:2] late_trap_pc,
  input  logic [31:0] late_trap_value,
  input  logic        mret_valid,
  input  logic        retire,

  output logic [31:2] trap_vector,
  output logic [31:2] return_address,
  output logic        interrupt_request,
  output logic [3:0]  interrupt_index,
  output logic        wake,
  output logic [7:0]  alarm_event
);

  // REGISTERS
  logic        status_mie;
  logic        status_mpie;
  logic [15:0] enable;
  logic [31:2] vector;
  logic [31:0] scratch;
  logic [31:2] exception_pc;
  logic [31:0] cause;
  logic [31:0] trap_detail;
  logic [15:0] sampled_irq;
  logic [63:0] cycle_count;
  logic [63:0] retired_count;
  logic [63:0] cycle_snapshot;
  logic [63:0] cycle_previous;
  logic        in_handler;                // a trap was taken and no mret followed

  // READ
  logic [31:0] status_word;

  assign status_word = {19'd0, 2'b11, 3'd0, status_mpie, 3'd0, status_mie, 3'd0};

  always_comb begin
    case (csr_address)
      12'h300: csr_read_data = status_word;
      12'h301: csr_read_data = 32'h4000_1100;
      12'h304: csr_read_data = {enable, 16'd0};
      12'h305: csr_read_data = {vector, 2'b00};
      12'h340: csr_read_data = scratch;
      12'h341: csr_read_data = {exception_pc, 2'b00};
      12'h342: csr_read_data = cause;
      12'h343: csr_read_data = trap_detail;
      12'h344: csr_read_data = {sampled_irq, 16'd0};
      12'h7C0: csr_read_data = 32'd0;
      12'hB00: csr_read_data = cycle_snapshot[31:0];
      12'hB80: csr_read_data = cycle_snapshot[63:32];
      12'hB02: csr_read_data = retired_count[31:0];
      12'hB82: csr_read_data = retired_count[63:32];
      12'hC00: csr_read_data = cycle_snapshot[31:0];
      12'hC80: csr_read_data = cycle_snapshot[63:32];
      12'hC02: csr_read_data = retired_count[31:0];
      12'hC82: csr_read_data = retired_count[63:32];
      12'hF11, 12'hF12, 12'hF13, 12'hF14: csr_read_data = 32'd0;
      default: csr_read_data = 32'd0;
    endcase
  end

  // LEGALITY
  // Checked on the instruction entering execute and registered there, to
  // keep the address decode off the redirect into fetch. The address list
  // must match the read mux above.
  logic [11:0] decoded_address;
  logic        decoded_write;

  assign decoded_address = decoded_instruction[31:20];
  assign decoded_write = (decoded_instruction[13:12] == 2'd1) || (decoded_instruction[19:15] != 5'd0);

  always_comb begin
    case (decoded_address)
      12'h300, 12'h301, 12'h304, 12'h305, 12'h340, 12'h341, 12'h342, 12'h343, 12'h344, 12'h7C0,
      12'hB00, 12'hB80, 12'hB02, 12'hB82: decoded_csr_illegal = 1'b0;
      12'hC00, 12'hC80, 12'hC02, 12'hC82, 12'hF11, 12'hF12, 12'hF13, 12'hF14: decoded_csr_illegal = decoded_write;
      default: decoded_csr_illegal = 1'b1;
    endcase
  end

  // WRITE VALUE
  logic [31:0] new_value;
  logic        write;

  always_comb begin
    case (csr_funct3)
      2'd1: new_value = csr_write_data;
      2'd2: new_value = csr_read_data | csr_write_data;
      default: new_value = csr_read_data & ~csr_write_data;
    endcase
  end

  assign write = csr_commit && csr_write;

  // TRAP SELECTION
  // A manager error belongs to an older instruction than the one in execute,
  // which the same edge removes. The trap is written a cycle late, to keep
  // the execute decision off the trap registers. The flush leaves nothing
  // that could read or write them in that cycle.
  logic        take_trap;
  logic        taken_interrupt;
  logic [4:0]  taken_code;
  logic [31:2] taken_pc;
  logic [31:0] taken_value;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      take_trap <= 1'b0;
      taken_interrupt <= 1'b0;
      taken_code <= 5'd0;
      taken_pc <= 30'd0;
      taken_value <= 32'd0;
    end else begin
      take_trap <= trap_valid || late_trap_valid;
      taken_interrupt <= !late_trap_valid && trap_interrupt;
      taken_code <= late_trap_valid ? late_trap_code : trap_code;
      taken_pc <= late_trap_valid ? late_trap_pc : trap_pc;
      taken_value <= late_trap_valid ? late_trap_value : trap_value;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_mie <= 1'b0;
      status_mpie <= 1'b0;
      enable <= 16'd0;
      vector <= 30'd0;
      scratch <= 32'd0;
      exception_pc <= 30'd0;
      cause <= 32'd0;
      trap_detail <= 32'd0;
      sampled_irq <= 16'd0;
      cycle_count <= 64'd0;
      retired_count <= 64'd0;
      cycle_snapshot <= 64'd0;
      cycle_previous <= 64'd0;
      in_handler <= 1'b0;
    end else begin
      sampled_irq <= irq;

      // Counters
      if (write && (csr_address == 12'hB00)) begin
        cycle_count[31:0] <= new_value;
      end else if (write && (csr_address == 12'hB80)) begin
        cycle_count[63:32] <= new_value;
      end else begin
        cycle_count <= cycle_count + 64'd1;
      end
      if (write && (csr_address == 12'hB02)) begin
        retired_count[31:0] <= new_value;
      end else if (write && (csr_address == 12'hB82)) begin
        retired_count[63:32] <= new_value;
      end else if (retire) begin
        retired_count <= retired_count + 64'd1;
      end
      // The snapshot is taken a cycle after issue from the delayed count, so
      // the issue decision does not reach 64 enables.
      cycle_previous <= cycle_count;
      if (csr_entered) begin
        cycle_snapshot <= cycle_previous;
      end

      // Writable registers
      if (write) begin
        case (csr_address)
          12'h300: begin
            status_mie <= new_value[3];
            status_mpie <= new_value[7];
          end
          12'h304: enable <= new_value[31:16];
          12'h305: vector <= new_value[31:2];
          12'h340: scratch <= new_value;
          12'h341: exception_pc <= new_value[31:2];
          12'h342: cause <= new_value;
          12'h343: trap_detail <= new_value;
          default: begin
          end
        endcase
      end

      // Trap entry and return
      if (take_trap) begin
        exception_pc <= taken_pc;
        cause <= {taken_interrupt, 26'd0, taken_code};
        trap_detail <= taken_value;
        status_mpie <= status_mie;
        status_mie <= 1'b0;
        in_handler <= 1'b1;
      end else if (mret_valid) begin
        status_mie <= status_mpie;
        status_mpie <= 1'b1;
        in_handler <= 1'b0;
      end
    end
  end

  assign trap_vector = vector;
  assign return_address = exception_pc;

  // INTERRUPTS
  logic [15:0] pending;

  assign pending = sampled_irq & enable;
  assign wake = (pending != 16'd0);
  assign interrupt_request = status_mie && wake;

  always_comb begin
    interrupt_index = 4'd0;
    for (int line = 15; line >= 0; line--) begin
      if (pending[line]) begin
        interrupt_index = 4'(line);
      end
    end
  end

  // ALARM EVENTS
  logic data_fault;
  logic instruction_fault;

  assign data_fault = take_trap && !taken_interrupt && (taken_code[4:2] == 3'b001);
  assign instruction_fault = take_trap && !taken_interrupt && (taken_code[4:1] == 4'd0);

  assign alarm_event[0] = 1'b0;
  assign alarm_event[1] = 1'b0;
  assign alarm_event[2] = data_fault;
  assign alarm_event[3] = take_trap && !taken_interrupt && (taken_code == 5'd2);
  assign alarm_event[4] = instruction_fault;
  assign alarm_event[5] = 1'b0;
  assign alarm_event[6] = write && (csr_address == 12'h7C0) && (new_value != 32'd0);
  assign alarm_event[7] = take_trap && in_handler;

endmodule
