// Core side of the APB crossing: control and status registers, counters and
// the configuration bus to the flow table and the clusters.
//
// A request is taken once it is seen high after having been seen low since
// the core reset, so an access that the APB side already ended is never
// served late. The access goes to its target and the acknowledge rises with
// the response only when the target has answered; a request that drops
// before then (an APB reset) is finished without an acknowledge and its data
// is dropped. The acknowledge falls once the request is seen low. The response
// has no reset: a core reset can clear the acknowledge after the APB side has
// caught it, and the APB side then still takes the response that belongs to it.
module cfg_bus
  import cgra_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                sync_rst_n,

  // from the apb_clk domain, held while request is high
  input  logic                                request,
  input  logic [13:0]                         request_addr,
  input  logic                                request_write,
  input  logic [31:0]                         request_wdata,
  output logic                                acknowledge,
  output logic [31:0]                         response_data,

  // flow table
  output logic                                table_valid,
  output logic                                table_write,
  output logic [FT_INDEX_BITS-1:0]            table_index,
  output logic [FT_ENTRY_BITS-1:0]            table_wdata,
  input  logic                                table_done,
  input  logic [FT_ENTRY_BITS-1:0]            table_rdata,
  input  logic                                table_ready,

  // cluster ports
  output logic [N_CLUSTER-1:0]                cfg_valid,
  output logic [N_CLUSTER-1:0]                cfg_write,
  output logic [N_CLUSTER-1:0][11:0]          cfg_addr,
  output logic [N_CLUSTER-1:0][31:0]          cfg_wdata,
  input  logic [N_CLUSTER-1:0]                cfg_rvalid,
  input  logic [N_CLUSTER-1:0][31:0]          cfg_rdata,

  // counter events
  input  logic                                header_framed,
  input  logic                                header_malformed,
  input  logic                                header_missed,
  input  logic                                header_sent
);

  // request synchronizer
  logic request_seen;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // latched request
  logic [13:0] addr;
  logic        write;
  logic [31:0] wdata;

  // targets
  logic [2:0] window;
  logic       to_table;
  logic       to_cluster;
  logic       to_broadcast;
  logic [1:0] target_cluster;
  logic [N_CLUSTER-1:0] target_mask;

  assign window = addr[13:11];
  assign to_table = window == 3'b001;
  assign to_cluster = window >= 3'b010 && window <= 3'b101;
  assign to_broadcast = window == 3'b110;
  assign target_cluster = 2'(window - 3'b010);
  assign target_mask = to_broadcast ? '1 : N_CLUSTER'(1) << target_cluster;

  // access state
  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    ACK
  } state_t;

  state_t               state;
  logic                 armed;
  logic                 withdrawn;
  logic [N_CLUSTER-1:0] answered;
  logic [N_CLUSTER-1:0] rvalid_pin;
  logic [N_CLUSTER-1:0][31:0] rdata_pin;
  logic                 cluster_done;
  logic                 finish;
  logic                 dropped;
  logic [31:0]          finish_data;

  // control and status registers
  logic [FT_HIGH_BITS-1:0] stage_high;
  logic [FT_HIGH_BITS-1:0] read_high;
  logic [31:0]             packets_in;
  logic [31:0]             packets_out;
  logic [31:0]             malformed_count;
  logic [31:0]             miss_count;
  logic [31:0]             register_data;

  always_comb begin
    case (addr[7:0])
      8'h40: register_data = {31'd0, table_ready};
      8'h41: register_data = {{(32-FT_HIGH_BITS){1'b0}}, stage_high};
      8'h42: register_data = {{(32-FT_HIGH_BITS){1'b0}}, read_high};
      8'h44: register_data = packets_in;
      8'h45: register_data = packets_out;
      8'h46: register_data = malformed_count;
      8'h47: register_data = miss_count;
      default: register_data = '0;
    endcase
  end

  assign cluster_done = ((answered | rvalid_pin) & target_mask) == target_mask;
  assign dropped = withdrawn | ~request_seen;

  always_comb begin
    finish = 1'b0;
    finish_data = '0;
    if (state == ISSUE && !to_table && !to_cluster && !to_broadcast) begin
      finish = 1'b1;
      finish_data = write ? 32'd0 : register_data;
    end else if (state == WAIT && to_table) begin
      finish = table_done;
      finish_data = write ? 32'd0 : table_rdata[31:0];
    end else if (state == WAIT) begin
      finish = cluster_done;
      finish_data = write ? 32'd0 : rdata_pin[target_cluster];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      withdrawn <= 1'b0;
      answered <= '0;
      addr <= '0;
      write <= 1'b0;
      wdata <= '0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          armed <= armed | ~request_seen;
          withdrawn <= 1'b0;
          answered <= '0;
          if (armed && request_seen) begin
            state <= ISSUE;
            addr <= request_addr;
            write <= request_write;
            wdata <= request_wdata;
          end
        end

        ISSUE,
        WAIT: begin
          withdrawn <= dropped;
          answered <= answered | rvalid_pin;
          if (finish && dropped) begin
            state <= IDLE;
          end else if (finish) begin
            state <= ACK;
            acknowledge <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end

        ACK: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The response is loaded with the acknowledge and held until the next
  // access finishes, through a core reset as well.
  always_ff @(posedge clk) begin
    if (rst_n && (state == ISSUE || state == WAIT) && finish && !dropped) begin
      response_data <= finish_data;
    end
  end

  // register writes, and FT_READ_HI from a table read that is not dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_high <= '0;
      read_high <= '0;
    end else begin
      if (state == ISSUE && write && addr == 14'h0041) begin
        stage_high <= wdata[FT_HIGH_BITS-1:0];
      end
      if (state == WAIT && to_table && !write && table_done && !dropped) begin
        read_high <= table_rdata[FT_ENTRY_BITS-1:32];
      end
    end
  end

  // flow table request
  assign table_valid = state == ISSUE && to_table;
  assign table_write = write;
  assign table_index = addr[FT_INDEX_BITS-1:0];
  assign table_wdata = {stage_high, wdata};

  // cluster port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      rvalid_pin <= '0;
    end else begin
      cfg_valid <= (state == ISSUE && (to_cluster || to_broadcast)) ? target_mask : '0;
      rvalid_pin <= cfg_rvalid;
    end
  end

  // Every cluster keeps its own copy, which synthesis would otherwise merge,
  // because each copy must sit by the pins of its cluster.
  for (genvar index = 0; index < N_CLUSTER; index++) begin : g_port
    (* keep *)
    always_ff @(posedge clk) begin
      cfg_write[index] <= write;
      cfg_addr[index] <= {1'b0, addr[10:0]};
      cfg_wdata[index] <= wdata;
    end
  end

  always_ff @(posedge clk) begin
    rdata_pin <= cfg_rdata;
  end

  // counters
  logic framed_event;
  logic malformed_event;
  logic missed_event;
  logic sent_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framed_event <= 1'b0;
      malformed_event <= 1'b0;
      missed_event <= 1'b0;
      sent_event <= 1'b0;
      packets_in <= '0;
      packets_out <= '0;
      malformed_count <= '0;
      miss_count <= '0;
    end else begin
      framed_event <= header_framed;
      malformed_event <= header_framed & header_malformed;
      missed_event <= header_framed & header_missed;
      sent_event <= header_sent;
      packets_in <= packets_in + 32'(framed_event);
      packets_out <= packets_out + 32'(sent_event);
      malformed_count <= malformed_count + 32'(malformed_event);
      miss_count <= miss_count + 32'(missed_event);
    end
  end

endmodule
