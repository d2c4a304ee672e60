// ----------------------------------------------------------------------------
// reg_port.sv : register port, clock crossing and register file
// ----------------------------------------------------------------------------

module reg_port
  import ite_pkg::*;
(
  // register side
  input  logic                   clk_reg,
  input  logic                   reg_reset_n,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // core side
  input  logic                   clk_core,
  input  logic                   core_reset_n,
  input  logic                   port_reset_n,
  output logic                   control_enable,
  output logic [63:0]            key_top,
  output logic [HOSTS-1:0][63:0] key_slice
);

  // ==========================================================================
  // Register side
  // ==========================================================================
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  port_state_t port_state;
  logic        request_level;
  logic        ack_seen;
  logic        ack_q;
  logic [31:0] rdata_q;

  // held for the core while request_level is high, so they need no reset
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;

  logic        ack_level;
  logic [31:0] core_rdata;

  sync_cell u_ack_sync (
    .clk      (clk_reg),
    .reset_n  (reg_reset_n),
    .data_in  (ack_level),
    .data_out (ack_seen)
  );

  // A new access starts only once the core side is seen idle, which also
  // covers a core access still running across a register-side reset.
  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      port_state    <= PORT_IDLE;
      request_level <= 1'b0;
      ack_q         <= 1'b0;
    end
    else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && !ack_seen) begin
            request_level <= 1'b1;
            port_state    <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (ack_seen) begin
            request_level <= 1'b0;
            ack_q         <= 1'b1;
            port_state    <= PORT_ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            ack_q      <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if (port_state == PORT_IDLE && reg_req && !ack_seen) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // core_rdata is stable while ack_level is high
  always_ff @(posedge clk_reg) begin
    if (port_state == PORT_WAIT && ack_seen) begin
      rdata_q <= core_rdata;
    end
  end

  assign reg_ack   = ack_q && reg_reset_n;
  assign reg_rdata = rdata_q;

  // ==========================================================================
  // Core side handshake
  // ==========================================================================
  logic request_seen;
  logic access;

  // The core side of the handshake is reset from rst_reg_n, never by the
  // core reset. request_level clears only at a clk_reg edge, which can come
  // after the core reset has ended, and a core reset that cut ack_level short
  // would let the access run again over read data still being captured.
  sync_cell u_request_sync (
    .clk      (clk_core),
    .reset_n  (port_reset_n),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // An access and its acknowledge happen on the same edge, so the core side
  // is idle exactly while ack_level is low. A request waiting across a core
  // reset is taken once the reset ends.
  assign access = request_seen && !ack_level && core_reset_n;

  always_ff @(posedge clk_core) begin
    if (!port_reset_n) begin
      ack_level <= 1'b0;
    end
    else if (access) begin
      ack_level <= 1'b1;
    end
    else if (!request_seen) begin
      ack_level <= 1'b0;
    end
  end

  // ==========================================================================
  // Register decode
  // ==========================================================================
  localparam int KEYS = HOSTS + 1;

  logic            write_control;
  logic [KEYS-1:0] write_low;
  logic [KEYS-1:0] write_high;
  logic [31:0]     read_value;

  always_comb begin
    write_control = access && hold_write && hold_addr == REG_CONTROL;
    for (int key = 0; key < KEYS; key++) begin
      write_low[key]  = access && hold_write && hold_addr == REG_KEY_TOP_LO + 12'(8 * key);
      write_high[key] = access && hold_write && hold_addr == REG_KEY_TOP_HI + 12'(8 * key);
    end
  end

  // Key registers and REKEY read as zero
  always_comb begin
    case (hold_addr)
      REG_ID:      read_value = ID_VALUE;
      REG_CONTROL: read_value = {31'd0, control_enable};
      default:     read_value = 32'd0;
    endcase
  end

  // Read data is not reset, so a value on its way to the register side stays
  // stable through a core reset. Its only live bit is ENABLE.
  always_ff @(posedge clk_core) begin
    if (access) begin
      core_rdata <= read_value;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [KEYS-1:0][31:0] key_shadow;
  logic [KEYS-1:0][63:0] key_active;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      control_enable <= 1'b0;
      key_shadow     <= '0;
      key_active     <= '0;
    end
    else begin
      if (write_control) begin
        control_enable <= hold_wdata[0];
      end
      for (int key = 0; key < KEYS; key++) begin
        if (write_low[key]) begin
          key_shadow[key] <= hold_wdata;
        end
        if (write_high[key]) begin
          key_active[key] <= {hold_wdata, key_shadow[key]};
        end
      end
    end
  end

  assign key_top = key_active[0];

  for (genvar slice = 0; slice < HOSTS; slice++) begin : g_key
    assign key_slice[slice] = key_active[slice+1];
  end

endmodule
