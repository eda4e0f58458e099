// APB half of the register bridge. An access seen in the port registers is
// handed to the core half through crossing registers and a request level, and
// pready rises once the acknowledge level comes back through a synchronizer.
// While the core is in reset an access ends at once with pslverr, and a
// request that the core reset cuts short ends the same way.
module apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    FLUSH_FIRST,
    FLUSH_SECOND,
    SETTLE,
    IDLE,
    WAIT_ACKNOWLEDGE,
    RESPOND
  } state_t;

  state_t      state_q;
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;
  logic        request_q;
  logic [11:0] request_address_q;
  logic        request_write_q;
  logic [31:0] request_data_q;
  logic [31:0] prdata_q;
  logic        pready_q;
  logic        pslverr_q;
  logic        acknowledge_seen;
  logic        core_ready;
  logic        start;
  logic        refuse;

  // port registers
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q    <= psel;
      penable_q <= penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= pwrite;
    paddr_q  <= paddr;
    pwdata_q <= pwdata;
  end

  // other domain
  sync_cell u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_cell u_core_reset_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .data_in  (core_rst_n),
    .data_out (core_ready)
  );

  // handshake
  // The request starts from the setup phase to save a cycle, and the answer
  // without a request waits for the access phase. Both synchronizers start
  // from zero, so after reset we let two edges pass before we trust them. The
  // port registers still hold a finished access for one cycle after pready,
  // so SETTLE lasts at least one cycle before IDLE looks again.
  assign start  = (state_q == IDLE) & psel_q & core_ready;
  assign refuse = (state_q == IDLE) & psel_q & penable_q & ~core_ready;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= FLUSH_FIRST;
      request_q <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      case (state_q)
        FLUSH_FIRST: begin
          state_q <= FLUSH_SECOND;
        end
        FLUSH_SECOND: begin
          state_q <= SETTLE;
        end
        SETTLE: begin
          if (!acknowledge_seen) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            request_q <= 1'b1;
            state_q   <= WAIT_ACKNOWLEDGE;
          end else if (refuse) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q  <= '0;
            state_q   <= RESPOND;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (acknowledge_seen) begin
            request_q <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= response_error;
            prdata_q  <= response_data;
            state_q   <= RESPOND;
          end else if (!core_ready) begin
            request_q <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q  <= '0;
            state_q   <= RESPOND;
          end
        end
        default: begin
          state_q <= SETTLE;
        end
      endcase
    end
  end

  // crossing registers
  always_ff @(posedge pclk) begin
    if (start) begin
      request_address_q <= paddr_q;
      request_write_q   <= pwrite_q;
      request_data_q    <= pwdata_q;
    end
  end

  assign request         = request_q;
  assign request_address = request_address_q;
  assign request_write   = request_write_q;
  assign request_data    = request_data_q;
  assign prdata          = prdata_q;
  assign pready          = pready_q;
  assign pslverr         = pslverr_q;

endmodule
