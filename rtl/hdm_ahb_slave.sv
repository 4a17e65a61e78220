module hdm_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  input  logic        live,
  input  logic        core_ready,
  output logic        launch,
  output logic [3:0]  launch_index,
  output logic        launch_write,
  input  logic        done,
  input  logic [31:0] done_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic transfer;
  logic mapped;
  logic [1:0] settle;
  logic core_down;

  // address phase decode
  assign transfer = ahb_sel & ahb_trans[1] & ahb_ready;
  assign mapped = (ahb_addr[11:2] <= 10'd8) & (ahb_addr[1:0] == 2'b00) & (ahb_size == 3'b010);

  // core_ready passes a two-stage synchronizer that starts low after hresetn, so it is read as
  // the core's state only once it has had two edges
  assign core_down = settle[1] & ~core_ready;

  assign launch = (state == REQUEST) & live;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      ahb_rdata <= '0;
      launch_index <= '0;
      launch_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_rdata <= '0;
          if (transfer) begin
            ahb_readyout <= 1'b0;
            if (mapped && !core_down) begin
              state <= REQUEST;
              ahb_resp <= 1'b0;
              launch_index <= ahb_addr[5:2];
              launch_write <= ahb_write;
            end else begin
              state <= ERROR;
              ahb_resp <= 1'b1;
            end
          end else begin
            ahb_readyout <= 1'b1;
            ahb_resp <= 1'b0;
          end
        end
        REQUEST: begin
          if (live) begin
            state <= WAIT;
          end else if (core_down) begin
            state <= ERROR;
            ahb_resp <= 1'b1;
          end
        end
        WAIT: begin
          if (done) begin
            state <= IDLE;
            ahb_readyout <= 1'b1;
            ahb_rdata <= launch_write ? '0 : done_rdata;
          end else if (!live) begin
            // the clk domain went into reset since the launch, so no answer will come
            state <= ERROR;
            ahb_resp <= 1'b1;
          end
        end
        ERROR: begin
          state <= IDLE;
          ahb_readyout <= 1'b1;
        end
      endcase
    end
  end

endmodule
