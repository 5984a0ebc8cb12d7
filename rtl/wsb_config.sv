// Configuration packet decoder and the global capacity and track registers.
module wsb_config
  import wsb_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // DECODE
    input  logic [63:0] packet,
    output logic        is_write,
    output logic        is_set_capacity,
    output logic        is_set_track,
    output logic        is_zone_reset,
    output logic        is_zone_finish,

    // APPLY
    input  logic        apply_capacity,
    input  logic        apply_track,
    input  logic [16:0] apply_value,
    output logic [16:0] capacity,
    output logic [9:0]  sectors_per_track
);

  config_packet_t fields;
  logic           reserved_clear;
  logic           config_kind;

  assign fields = packet;
  assign reserved_clear = fields.reserved == 4'd0;
  assign config_kind = reserved_clear && fields.kind == KIND_CONFIG;

  // DECODE
  assign is_write = reserved_clear && fields.kind == KIND_WRITE;
  assign is_set_capacity = config_kind
                        && fields.opcode == OP_SET_CAPACITY
                        && fields.value != 17'd0
                        && fields.value <= CAPACITY_RESET;
  assign is_set_track = config_kind
                     && fields.opcode == OP_SET_TRACK
                     && fields.value[16:10] == 7'd0;
  assign is_zone_reset = config_kind && fields.opcode == OP_ZONE_RESET;
  assign is_zone_finish = config_kind && fields.opcode == OP_ZONE_FINISH;

  // GLOBAL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capacity <= CAPACITY_RESET;
      sectors_per_track <= TRACK_RESET;
    end else begin
      if (apply_capacity) begin
        capacity <= apply_value;
      end
      if (apply_track) begin
        sectors_per_track <= apply_value[9:0];
      end
    end
  end

endmodule
