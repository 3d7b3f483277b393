// APB3 slave in the apb_clk domain.
//
// ID, SCRATCH and every error answer after one wait state. A core-side access
// loads the hold registers, raises the request and waits for the synchronized
// acknowledge, taking the read data that the core side holds while the
// acknowledge is high, and then drops the request. When the core is seen in
// reset, a waiting access ends with PSLVERR and a new one is refused at once.
// An access is abandoned without an answer once psel falls before it
// completes, so the slave never completes into an access other than the one
// it took: the master drops psel at an APB reset, which reaches this logic
// only a few cycles after the pin.
module apb_slave
  import cgra_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // APB
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // from the clk domain
  input  logic        core_running,
  input  logic        acknowledge,
  input  logic [31:0] response_data,

  // to the clk domain, held while request is high
  output logic        request,
  output logic [13:0] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata
);

  // synchronizers
  logic running_seen;
  logic acknowledge_seen;

  sync_bit u_running_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_running),
    .q     (running_seen)
  );

  sync_bit u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // The synchronizers show their reset value for two cycles after the APB
  // reset ends, so a core-side access waits until they have settled.
  logic [1:0] settle;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // address map
  logic [13:0] word;
  logic [2:0]  window;
  logic        is_id;
  logic        is_scratch;
  logic        is_register;
  logic        core_side;
  logic        is_local;

  assign word = apb_paddr[15:2];
  assign window = apb_paddr[15:13];
  assign is_id = word == 14'h0000;
  assign is_scratch = word == 14'h0001;
  assign is_register = word == 14'h0040
                    || word == 14'h0041
                    || word == 14'h0042
                    || (word >= 14'h0044 && word <= 14'h0047);
  assign core_side = is_register
                  || window == 3'b001
                  || (window >= 3'b010 && window <= 3'b101)
                  || (window == 3'b110 && apb_pwrite);
  assign is_local = is_id | is_scratch;

  // access state
  typedef enum logic [1:0] {
    IDLE,
    LOCAL,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        refuse;
  logic [31:0] scratch;
  logic [31:0] read_data;
  logic        error;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      refuse <= 1'b0;
      scratch <= '0;
      request <= 1'b0;
      request_addr <= '0;
      request_write <= 1'b0;
      request_wdata <= '0;
      read_data <= '0;
      apb_pready <= 1'b0;
      error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel) begin
            if (!core_side) begin
              state <= LOCAL;
              refuse <= ~is_local;
            end else if (settle[1] && !acknowledge_seen) begin
              if (!running_seen) begin
                state <= LOCAL;
                refuse <= 1'b1;
              end else begin
                state <= WAIT;
                request <= 1'b1;
                request_addr <= word;
                request_write <= apb_pwrite;
                request_wdata <= apb_pwdata;
              end
            end
          end
        end

        LOCAL: begin
          if (!apb_psel) begin
            state <= IDLE;
          end else if (apb_penable) begin
            state <= DONE;
            apb_pready <= 1'b1;
            error <= refuse;
            if (!refuse && !apb_pwrite) begin
              read_data <= is_id ? TILE_ID : scratch;
            end
            if (!refuse && apb_pwrite && is_scratch) begin
              scratch <= apb_pwdata;
            end
          end
        end

        WAIT: begin
          if (!apb_psel) begin
            state <= IDLE;
            request <= 1'b0;
          end else if (acknowledge_seen || !running_seen) begin
            state <= DONE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            error <= ~acknowledge_seen;
            if (acknowledge_seen && !request_write) begin
              read_data <= response_data;
            end
          end
        end

        DONE: begin
          state <= IDLE;
          read_data <= '0;
          apb_pready <= 1'b0;
          error <= 1'b0;
        end
      endcase
    end
  end

  // Data and error show only in an access cycle.
  assign apb_prdata = (apb_psel && apb_penable) ? read_data : '0;
  assign apb_pslverr = apb_psel && apb_penable && error;

endmodule
