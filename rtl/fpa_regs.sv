// Register port with its four-phase crossing into the core clock, configuration and event counters.
module fpa_regs
  import fpa_pkg::*;
#(
  parameter int TOKENS = 16
) (
  // Register port in reg_clk
  input  logic               reg_clk,
  input  logic               reg_rst_n,
  input  logic               reg_req,
  input  logic               reg_we,
  input  logic [11:0]        reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        reg_wdata,       // bits [31:16] reach no register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,

  // Core side
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               sweep_done,

  // Status
  input  logic               active,
  input  logic [5:0]         held_count,
  input  logic [4:0]         slots_busy,
  input  logic [6:0]         queue_count,
  input  logic               prio_valid,
  input  logic [5:0]         log_pointer,

  // Events
  input  logic               event_nak,
  input  logic               event_grant,
  input  logic               event_hold,
  input  logic               event_nak_verdict,
  input  logic               event_escalation_count,
  input  logic               event_escalation_age,
  input  logic               event_queue_full,
  input  logic               event_drain,
  input  logic               event_stale_ack,
  input  logic               event_protocol_error,

  // Drain log
  output logic               log_read_valid,
  output logic [4:0]         log_read_index,
  input  logic [LOG_W-1:0]   log_read_data,
  input  logic               log_read_done,

  // Configuration
  output logic               cfg_enable,
  output logic               cfg_age_enable,
  output logic [7:0]         cfg_reserve_threshold,
  output logic [7:0]         cfg_persist_threshold,
  output logic [15:0]        cfg_age_threshold
);

  localparam int COUNTERS = 10;

  // REGISTER PORT RESET
  logic port_rst_n;
  logic port_rst;

  fpa_sync u_port_reset_sync (
    .clk(reg_clk),
    .d(reg_rst_n),
    .q(port_rst_n)
  );

  assign port_rst = !port_rst_n;

  // PIN FLOPS
  logic        req_pin;
  logic        we_pin;
  logic [11:0] addr_pin;
  logic [15:0] wdata_pin;

  always_ff @(posedge reg_clk) begin
    if (port_rst) begin
      req_pin <= 1'b0;
      we_pin <= 1'b0;
      addr_pin <= '0;
      wdata_pin <= '0;
    end else begin
      req_pin <= reg_req;
      we_pin <= reg_we;
      addr_pin <= reg_addr;
      wdata_pin <= reg_wdata[15:0];
    end
  end

  // HANDSHAKE CROSSINGS
  logic        core_req;
  logic        core_ack;
  logic        port_ack;
  logic [31:0] core_rdata;

  fpa_sync u_req_sync (
    .clk(clk),
    .d(req_pin),
    .q(core_req)
  );

  fpa_sync u_ack_sync (
    .clk(reg_clk),
    .d(core_ack),
    .q(port_ack)
  );

  // Read data is taken from the core register when the acknowledge arrives, while the core holds it.
  always_ff @(posedge reg_clk) begin
    if (port_rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= port_ack;
      if (port_ack && !reg_ack) begin
        reg_rdata <= core_rdata;
      end
    end
  end

  // ADDRESS DECODE
  logic                is_log;
  logic [COUNTERS-1:0] counter_select;

  assign is_log = addr_pin[11:6] == 6'b000100;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter_select
    assign counter_select[index] = addr_pin == 12'h010 + 12'(index);
  end

  // ACCESS CONTROL
  // No access starts before the reset sweep has ended, so a core reset holds off any access pending across it. An
  // access already acknowledged keeps its acknowledge through a core reset until the request falls, so it ends once
  // and is not performed again after the sweep.
  typedef enum logic [1:0] {
    IDLE = 2'd0,
    LOG  = 2'd1,
    ACK  = 2'd2
  } access_state_t;

  access_state_t state;
  logic          access_begin;
  logic          write_access;

  assign access_begin = state == IDLE && core_req && sweep_done;
  assign write_access = access_begin && we_pin;

  logic ack_held;

  assign ack_held = state == ACK && core_req;

  always_ff @(posedge clk) begin
    if (rst && !ack_held) begin
      state <= IDLE;
      core_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (access_begin && !we_pin && is_log) begin
            state <= LOG;
          end else if (access_begin) begin
            state <= ACK;
            core_ack <= 1'b1;
          end
        end
        LOG: begin
          if (log_read_done) begin
            state <= ACK;
            core_ack <= 1'b1;
          end
        end
        default: begin
          if (!core_req) begin
            state <= IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // The log word is taken into the core clock, because the sequencer compares its index in every cycle.
  logic [5:0] log_word;

  always_ff @(posedge clk) begin
    if (access_begin) begin
      log_word <= addr_pin[5:0];
    end
  end

  assign log_read_valid = state == LOG;
  assign log_read_index = log_word[5:1];

  // CONFIGURATION
  logic config_clk;

  fpa_clock_gate u_config_gate (
    .clk(clk),
    .enable(rst || (write_access && addr_pin[11:2] == '0)),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_enable <= 1'b1;
      cfg_age_enable <= 1'b1;
      cfg_reserve_threshold <= 8'd4;
      cfg_persist_threshold <= 8'd12;
      cfg_age_threshold <= 16'd64;
    end else begin
      case (addr_pin[1:0])
        2'd0: begin
          cfg_enable <= wdata_pin[0];
          cfg_age_enable <= wdata_pin[1];
        end
        2'd1: cfg_reserve_threshold <= wdata_pin[7:0];
        2'd2: cfg_persist_threshold <= wdata_pin[7:0];
        default: cfg_age_threshold <= wdata_pin[15:0];
      endcase
    end
  end

  // EVENT COUNTERS
  // A write clears a counter and wins over an event in the same cycle. The gate opens on every event and the
  // saturation test sits on the data side, to keep the 32-bit compare off the gate enable.
  logic [COUNTERS-1:0]       event_pulse;
  logic [COUNTERS-1:0][31:0] count;

  assign event_pulse = {
    event_protocol_error,
    event_stale_ack,
    event_drain,
    event_queue_full,
    event_escalation_age,
    event_escalation_count,
    event_nak_verdict,
    event_hold,
    event_grant,
    event_nak
  };

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic        clear;
    logic [31:0] value;

    assign clear = rst || (write_access && counter_select[index]);

    fpa_clock_gate u_gate (
      .clk(clk),
      .enable(clear || event_pulse[index]),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (clear) begin
        value <= '0;
      end else if (value != '1) begin
        value <= value + 32'd1;
      end
    end

    assign count[index] = value;
  end

  // READ DATA
  logic [31:0] read_value;
  logic [31:0] counter_value;
  logic [31:0] log_value;

  always_comb begin
    counter_value = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_value = counter_value | (counter_select[index] ? count[index] : 32'd0);
    end
  end

  always_comb begin
    case (addr_pin)
      12'h000: read_value = {30'd0, cfg_age_enable, cfg_enable};
      12'h001: read_value = {24'd0, cfg_reserve_threshold};
      12'h002: read_value = {24'd0, cfg_persist_threshold};
      12'h003: read_value = {16'd0, cfg_age_threshold};
      12'h004: read_value = {12'd0, prio_valid, queue_count, slots_busy, held_count, active};
      12'h005: read_value = {24'd0, 8'(TOKENS)};
      12'h006: read_value = {26'd0, log_pointer};
      default: read_value = counter_value;
    endcase
  end

  assign log_value = log_word[0] ? {18'd0, log_read_data[LOG_W-1:32]} : log_read_data[31:0];

  // The core read-data register has no reset, so an access acknowledged before a core reset still returns its data.
  // A write loads it too, so that reg_rdata never shows a value that was not read.
  logic rdata_clk;
  logic rdata_load;

  assign rdata_load = (access_begin && !(is_log && !we_pin)) || (state == LOG && log_read_done);

  fpa_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rdata_load),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= state == LOG ? log_value : read_value;
  end

endmodule
