// APB slave and clock crossing
module trb_apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        access,
  output logic        write,
  output logic [5:0]  address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data,
  input  logic        error
);

  logic        accept;
  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        complete;
  logic [31:0] read_hold;
  logic        error_hold;

  // Accept a transfer in its access phase. A transfer that finds the last handshake still open waits.
  assign accept = apb_psel && apb_penable && !apb_pready && !request && !acknowledge_sync;
  assign complete = request && acknowledge_sync;

  // Hold the transfer for the core
  always_ff @(posedge pclk) begin
    if (accept) begin
      write <= apb_pwrite;
      address <= apb_paddr[7:2];
      write_data <= apb_pwdata;
    end
  end

  // Raise the request and answer on the acknowledge
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= complete;
      if (accept) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end
      if (complete) begin
        apb_pslverr <= error_hold;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (complete) begin
      apb_prdata <= read_hold;
    end
  end

  trb_sync2 u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  trb_sync2 u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Perform the access in the first cycle of a request
  assign access = request_sync && !acknowledge && rst_n;

  // A request met by a core reset is answered with an error, so the reset here waits for the request to fall
  always_ff @(posedge clk) begin
    if (!rst_n && !request_sync) begin
      acknowledge <= 1'b0;
      read_hold <= '0;
      error_hold <= 1'b0;
    end else if (request_sync && !acknowledge) begin
      acknowledge <= 1'b1;
      read_hold <= rst_n ? read_data : '0;
      error_hold <= !rst_n || error;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
