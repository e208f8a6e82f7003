// AHB-Lite slave

module itic_ahb (
  input  logic        HCLK,
  input  logic        HRESETn,
  input  logic        rst,
  input  logic        HSEL,
  input  logic [11:0] HADDR,
  input  logic [1:0]  HTRANS,
  input  logic        HWRITE,
  input  logic [2:0]  HSIZE,
  input  logic [31:0] HWDATA,
  input  logic        HREADY,
  output logic [31:0] HRDATA,
  output logic        HREADYOUT,
  output logic        HRESP,
  output logic        write,
  output logic [11:0] write_addr,
  output logic [31:0] write_data,
  output logic        write_size_ok,
  input  logic        refuse,
  output logic [11:0] read_addr,
  input  logic [31:0] read_data
);

  // Register the address phase on every HREADY cycle
  // These flops have no reset: the master drives IDLE while HRESETn is low,
  // and a transfer in the first cycle after reset must still be taken while
  // the synchronized reset is asserted.
  logic        pending;
  logic        pending_write;
  logic [11:0] pending_addr;
  logic        pending_size_ok;

  always_ff @(posedge HCLK) begin
    if (HREADY) begin
      pending <= HSEL && HTRANS[1];
      pending_write <= HWRITE;
      pending_addr <= HADDR;
      pending_size_ok <= HSIZE == 3'd2;
    end
  end

  // Sequence a write through its wait state and the two-cycle ERROR
  typedef enum logic [1:0] {
    IDLE = 2'd0,
    OKAY = 2'd1,
    ERROR_FIRST = 2'd2,
    ERROR_LAST = 2'd3
  } phase_t;

  phase_t phase;

  assign write = pending && pending_write && phase == IDLE;
  assign write_addr = pending_addr;
  assign write_data = HWDATA;
  assign write_size_ok = pending_size_ok;

  always_ff @(posedge HCLK) begin
    if (rst) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (write) begin
            phase <= refuse ? ERROR_FIRST : OKAY;
          end
        end
        ERROR_FIRST: phase <= ERROR_LAST;
        default: phase <= IDLE;
      endcase
    end
  end

  // Load read data at the end of the address phase, or again while held
  always_ff @(posedge HCLK) begin
    HRDATA <= read_data;
  end

  assign read_addr = HREADY ? HADDR : pending_addr;

  // Drive the response
  // HRESETn itself forces HREADYOUT high, so that the bus is free at once
  // when the fabric reset asserts and a data phase in flight is abandoned.
  logic ready;

  always_comb begin
    if (rst) begin
      ready = !pending;
    end else begin
      case (phase)
        IDLE: ready = !(pending && pending_write);
        ERROR_FIRST: ready = 1'b0;
        default: ready = 1'b1;
      endcase
    end
  end

  assign HREADYOUT = !HRESETn || ready;
  assign HRESP = !rst && (phase == ERROR_FIRST || phase == ERROR_LAST);

endmodule
