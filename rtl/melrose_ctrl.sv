// APB control registers with the settings and alarm crossings to the core clock.
module melrose_ctrl (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_reset_for_pclk,
  input  logic        apb_reset_for_clk,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        revision,
  input  logic [7:0]  alarm_event,
  output logic [7:0]  alarm,
  input  logic        running,
  input  logic        seeded,
  output logic        shuffle_en,
  output logic [3:0]  dummy_k,
  output logic [5:0]  hold_en,
  output logic [3:0]  hold_rate,
  output logic [15:0] reseed_interval,
  output logic [15:0] ent_timeout,
  output logic        start
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_HOLD = 12'h004;
  localparam logic [11:0] ADDR_RESEED = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ALARM = 12'h014;
  localparam logic [11:0] ADDR_ID = 12'h018;

  function automatic logic [3:0] limit_eight(input logic [3:0] value);
    return (value > 4'd8) ? 4'd8 : value;
  endfunction

  // APB DECODE
  logic setup_phase;
  logic write_access;
  logic mapped;
  logic read_only;
  logic error;

  logic capture;

  assign setup_phase = apb_psel && !apb_penable;
  assign write_access = apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr;

  // An access phase that waited through presetn missed its setup phase, so it
  // takes its read data and error in the cycle before it completes.
  assign capture = setup_phase || (apb_psel && apb_penable && !apb_pready);

  // READY
  // Low from the assertion of presetn to the first edge after the release, so
  // that no access completes while the registers are in reset.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end
  end

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    case (apb_paddr)
      ADDR_CTRL, ADDR_HOLD, ADDR_RESEED, ADDR_TIMEOUT, ADDR_ALARM: read_only = 1'b0;
      ADDR_STATUS, ADDR_ID: read_only = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  assign error = !mapped || (apb_pwrite && read_only);

  // REGISTERS
  logic        ctrl_run;
  logic        ctrl_shuffle;
  logic [3:0]  ctrl_dummy_k;
  logic [5:0]  ctrl_hold_en;
  logic [3:0]  ctrl_hold_rate;
  logic [15:0] ctrl_reseed;
  logic [15:0] ctrl_timeout;
  logic [7:0]  alarm_status;
  logic        synced;
  logic        running_pclk;
  logic        seeded_pclk;
  logic [7:0]  alarm_taken;          // from the alarm crossing below
  logic        start_write;

  melrose_sync u_running_sync (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (running),
    .q    (running_pclk)
  );

  melrose_sync u_seeded_sync (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (seeded),
    .q    (seeded_pclk)
  );

  assign start_write = write_access && apb_paddr == ADDR_CTRL && apb_pwdata[0] && !ctrl_run;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_run <= 1'b0;
      ctrl_shuffle <= 1'b1;
      ctrl_dummy_k <= 4'd4;
      ctrl_hold_en <= 6'h3F;
      ctrl_hold_rate <= 4'd4;
      ctrl_reseed <= 16'h0100;
      ctrl_timeout <= 16'h1000;
    end else if (write_access) begin
      case (apb_paddr)
        ADDR_CTRL: begin
          ctrl_run <= apb_pwdata[0];
          ctrl_shuffle <= apb_pwdata[1];
          ctrl_dummy_k <= limit_eight(apb_pwdata[7:4]);
        end
        ADDR_HOLD: begin
          ctrl_hold_en <= apb_pwdata[5:0];
          ctrl_hold_rate <= limit_eight(apb_pwdata[11:8]);
        end
        ADDR_RESEED: ctrl_reseed <= apb_pwdata[15:0];
        ADDR_TIMEOUT: ctrl_timeout <= apb_pwdata[15:0];
        default: ;
      endcase
    end
  end

  // A write of 1 clears an alarm bit unless the same bit arrives in the same
  // cycle, so no event is lost to a late clear.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      alarm_status <= '0;
    end else if (write_access && apb_paddr == ADDR_ALARM) begin
      alarm_status <= (alarm_status & ~apb_pwdata[7:0]) | alarm_taken;
    end else begin
      alarm_status <= alarm_status | alarm_taken;
    end
  end

  // READ DATA AND ERROR
  // Both are registered in the setup phase and held through the access phase.
  logic [31:0] read_value;

  always_comb begin
    case (apb_paddr)
      ADDR_CTRL: read_value = {24'd0, ctrl_dummy_k, 2'd0, ctrl_shuffle, ctrl_run};
      ADDR_HOLD: read_value = {20'd0, ctrl_hold_rate, 2'd0, ctrl_hold_en};
      ADDR_RESEED: read_value = {16'd0, ctrl_reseed};
      ADDR_TIMEOUT: read_value = {16'd0, ctrl_timeout};
      ADDR_STATUS: read_value = {29'd0, seeded_pclk, running_pclk, synced};
      ADDR_ALARM: read_value = {24'd0, alarm_status};
      ADDR_ID: read_value = {31'h26A1_8081, revision};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (capture) begin
      apb_prdata <= (error || apb_pwrite) ? 32'd0 : read_value;
      apb_pslverr <= error;
    end
  end

  // SETTINGS CROSSING, PCLK HALF
  // The copy registers are the held bus. They change only while no copy is in
  // flight, and the clk side samples them only after the request toggle has
  // passed three flops there.
  logic        copy_request;          // toggle
  logic        copy_ack_sync;
  logic        copy_ack_seen;
  logic        copy_busy;
  logic        copy_needed;
  logic        refresh_seen;
  logic        refresh_request;       // from the clk half
  logic        copy_ack;              // from the clk half
  logic        start_pending;
  logic [1:0]  copy_recent;           // counts down from the launch of a copy
  logic        copy_launch;
  logic        copy_shuffle;
  logic [3:0]  copy_dummy_k;
  logic [5:0]  copy_hold_en;
  logic [3:0]  copy_hold_rate;
  logic [15:0] copy_reseed;
  logic [15:0] copy_timeout;
  logic        copy_start;
  logic        settings_write;

  melrose_sync u_copy_ack_sync (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (copy_ack),
    .q    (copy_ack_sync)
  );

  melrose_sync u_refresh_sync (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (refresh_request),
    .q    (refresh_seen)
  );

  assign copy_busy = copy_request != copy_ack_seen;
  assign copy_launch = !core_reset_for_pclk && !copy_busy && (copy_needed || refresh_seen);
  assign settings_write = write_access && (apb_paddr == ADDR_CTRL || apb_paddr == ADDR_HOLD
                                          || apb_paddr == ADDR_RESEED || apb_paddr == ADDR_TIMEOUT);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      copy_request <= 1'b0;
      copy_ack_seen <= 1'b0;
      copy_needed <= 1'b1;
      start_pending <= 1'b0;
      copy_recent <= 2'd0;
      copy_start <= 1'b0;
    end else begin
      if (core_reset_for_pclk) begin
        copy_request <= 1'b0;
        copy_ack_seen <= 1'b0;
        copy_start <= 1'b0;
      end else begin
        copy_ack_seen <= copy_ack_sync;
        if (copy_launch) begin
          copy_request <= !copy_request;
          copy_start <= start_pending;
        end else if (!copy_busy) begin
          copy_start <= 1'b0;
        end
      end

      if (copy_launch) begin
        copy_recent <= 2'd3;
      end else if (copy_recent != 2'd0) begin
        copy_recent <= copy_recent - 2'd1;
      end

      // A start request stays until a copy that carries it is acknowledged.
      // A clk reset clears the copy in flight, and its request becomes pending
      // again if the copy left at most two edges before the reset was seen.
      // The clk side needs six clk cycles to commit a copy, more than one pclk
      // period, so it cannot have acted on such a copy before rst_n fell. An
      // older copy may have started the core already, and its request is
      // dropped so that it never starts the core twice.
      if (start_write) begin
        start_pending <= 1'b1;
      end else if (core_reset_for_pclk && copy_start && (copy_recent != 2'd0)) begin
        start_pending <= 1'b1;
      end else if (copy_launch) begin
        start_pending <= 1'b0;
      end

      if (settings_write) begin
        copy_needed <= 1'b1;
      end else if (copy_launch) begin
        copy_needed <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      copy_shuffle <= 1'b1;
      copy_dummy_k <= 4'd4;
      copy_hold_en <= 6'h3F;
      copy_hold_rate <= 4'd4;
      copy_reseed <= 16'h0100;
      copy_timeout <= 16'h1000;
    end else if (copy_launch) begin
      copy_shuffle <= ctrl_shuffle;
      copy_dummy_k <= ctrl_dummy_k;
      copy_hold_en <= ctrl_hold_en;
      copy_hold_rate <= ctrl_hold_rate;
      copy_reseed <= ctrl_reseed;
      copy_timeout <= ctrl_timeout;
    end
  end

  assign synced = !copy_needed && !copy_busy && !refresh_seen && !core_reset_for_pclk;

  // ALARM CROSSING, PCLK HALF
  // The acknowledge rises at the edge that sets ALARM, one cycle after the bus
  // is sampled. Until then the clk half keeps the transfer's bits, so an APB
  // reset that clears them on their way into ALARM gets them sent again.
  logic       alarm_request;          // from the clk half
  logic [7:0] alarm_bus;              // from the clk half
  logic       alarm_request_sync;
  logic       alarm_request_seen;
  logic       alarm_sampled;
  logic       alarm_ack;
  logic [7:0] alarm_arrived;

  melrose_sync u_alarm_request_sync (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (alarm_request),
    .q    (alarm_request_sync)
  );

  assign alarm_arrived = (alarm_request_seen && !alarm_sampled && !core_reset_for_pclk) ? alarm_bus : 8'd0;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      alarm_request_seen <= 1'b0;
      alarm_sampled <= 1'b0;
      alarm_ack <= 1'b0;
    end else if (core_reset_for_pclk) begin
      alarm_request_seen <= 1'b0;
      alarm_sampled <= 1'b0;
      alarm_ack <= 1'b0;
    end else begin
      alarm_request_seen <= alarm_request_sync;
      alarm_sampled <= alarm_request_seen;
      alarm_ack <= alarm_sampled;
    end
  end

  // A core reset clears the alarm bus asynchronously, and can do so at the
  // very edge that samples it. The bus only ever falls to 0 then, so a sample
  // holds no bit that was not raised. It is taken into a register of its own
  // first, so that a metastable bit settles before it reaches ALARM.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      alarm_taken <= '0;
    end else begin
      alarm_taken <= alarm_arrived;
    end
  end

  // SETTLE TIME
  // After a core reset the clk half of both crossings waits 8 cycles, so the
  // pclk half has cleared its own half before the first sample is taken.
  logic [3:0] settle_count;
  logic       settled;

  assign settled = settle_count == 4'd8;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  // SETTINGS CROSSING, CLK HALF
  // A copy is first taken into staging registers and put in force three
  // cycles later, once the APB reset indication has had time to show a reset
  // that cleared the copy registers while they were sampled. Such a copy is
  // dropped, and the copy that follows the APB reset replaces it.
  logic        copy_request_sync;
  logic        copy_request_seen;
  logic        copy_take;
  logic [1:0]  commit_wait;
  logic        copy_commit;
  logic        start_armed;
  logic        staged_shuffle;
  logic [3:0]  staged_dummy_k;
  logic [5:0]  staged_hold_en;
  logic [3:0]  staged_hold_rate;
  logic [15:0] staged_reseed;
  logic [15:0] staged_timeout;
  logic        staged_start;

  melrose_sync u_copy_request_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (copy_request),
    .q    (copy_request_sync)
  );

  assign copy_take = settled && !apb_reset_for_clk && commit_wait == 2'd0
                  && (copy_request_seen != copy_ack);
  assign copy_commit = settled && !apb_reset_for_clk && commit_wait == 2'd1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      copy_request_seen <= 1'b0;
      copy_ack <= 1'b0;
      refresh_request <= 1'b1;
      commit_wait <= 2'd0;
      start_armed <= 1'b0;
      start <= 1'b0;
    end else begin
      if (apb_reset_for_clk || !settled) begin
        copy_request_seen <= 1'b0;
        copy_ack <= 1'b0;
        commit_wait <= 2'd0;
      end else begin
        copy_request_seen <= copy_request_sync;
        if (copy_take) begin
          commit_wait <= 2'd3;
        end else if (commit_wait != 2'd0) begin
          commit_wait <= commit_wait - 2'd1;
        end
        if (copy_commit) begin
          copy_ack <= copy_request_seen;
        end
      end

      if (copy_commit) begin
        refresh_request <= 1'b0;
      end

      start <= start_armed && seeded;
      if (copy_commit && staged_start) begin
        start_armed <= 1'b1;
      end else if (seeded) begin
        start_armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staged_shuffle <= 1'b1;
      staged_dummy_k <= 4'd4;
      staged_hold_en <= 6'h3F;
      staged_hold_rate <= 4'd4;
      staged_reseed <= 16'h0100;
      staged_timeout <= 16'h1000;
      staged_start <= 1'b0;
    end else if (copy_take) begin
      staged_shuffle <= copy_shuffle;
      staged_dummy_k <= copy_dummy_k;
      staged_hold_en <= copy_hold_en;
      staged_hold_rate <= copy_hold_rate;
      staged_reseed <= copy_reseed;
      staged_timeout <= copy_timeout;
      staged_start <= copy_start;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shuffle_en <= 1'b1;
      dummy_k <= 4'd4;
      hold_en <= 6'h3F;
      hold_rate <= 4'd4;
      reseed_interval <= 16'h0100;
      ent_timeout <= 16'h1000;
    end else if (copy_commit) begin
      shuffle_en <= staged_shuffle;
      dummy_k <= staged_dummy_k;
      hold_en <= staged_hold_en;
      hold_rate <= staged_hold_rate;
      reseed_interval <= staged_reseed;
      ent_timeout <= staged_timeout;
    end
  end

  // ALARM CROSSING, CLK HALF
  // Pending bits are cleared only as they are taken into a transfer. A pclk
  // reset in mid-transfer puts the transfer's bits back into pending.
  logic [7:0] alarm_pending;
  logic       alarm_ack_sync;
  logic       alarm_ack_seen;
  logic       alarm_send;

  melrose_sync u_alarm_ack_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (alarm_ack),
    .q    (alarm_ack_sync)
  );

  assign alarm_send = settled && !apb_reset_for_clk && !alarm_request && !alarm_ack_seen
                   && (alarm_pending != 8'd0);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alarm <= '0;
      alarm_pending <= '0;
      alarm_request <= 1'b0;
      alarm_ack_seen <= 1'b0;
      alarm_bus <= '0;
    end else begin
      alarm <= alarm_event;

      if (apb_reset_for_clk || !settled) begin
        alarm_request <= 1'b0;
        alarm_ack_seen <= 1'b0;
        alarm_pending <= alarm_pending | alarm_event | (alarm_request ? alarm_bus : 8'd0);
      end else begin
        alarm_ack_seen <= alarm_ack_sync;
        if (alarm_send) begin
          alarm_bus <= alarm_pending;
          alarm_request <= 1'b1;
          alarm_pending <= alarm_event;
        end else begin
          alarm_pending <= alarm_pending | alarm_event;
          if (alarm_request && alarm_ack_seen) begin
            alarm_request <= 1'b0;
          end
        end
      end
    end
  end

endmodule
