// Register port handshake on reg_clk, with the holding registers for the core side.
module cfr_register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        hold_write,
  output logic [11:0] hold_address,
  output logic [31:0] hold_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic acknowledge_sync;
  logic accept;
  logic respond;

  // ACKNOWLEDGE SYNCHRONIZER
  cfr_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // HANDSHAKE
  assign accept = reg_req & ~request & ~reg_ack;
  assign respond = request & acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (accept)
        request <= 1'b1;
      else if (respond)
        request <= 1'b0;

      if (respond)
        reg_ack <= 1'b1;
      else if (reg_ack && !reg_req && !acknowledge_sync && !request)
        reg_ack <= 1'b0;
    end
  end

  // HOLDING REGISTERS
  // Not reset: they change only on acceptance, and the core side reads them
  // only while the request it sees is high.
  always_ff @(posedge clk) begin
    if (accept) begin
      hold_write <= reg_we;
      hold_address <= reg_addr;
      hold_data <= reg_wdata;
    end
  end

  // READ DATA
  // The core side's read data is stable from its acknowledge on, so it is
  // taken only when the synchronized acknowledge arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reg_rdata <= '0;
    else if (respond)
      reg_rdata <= read_data;
  end

endmodule
