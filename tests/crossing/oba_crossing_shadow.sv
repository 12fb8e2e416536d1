// The two shadow loads of oba.sv with the package's widths and reset values, translated together with the RTL

module oba_crossing_fe_shadow
  import oba_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      load_req,
  input  logic [FE_CONFIG_BITS-1:0] load_data,
  output logic                      load_ack,
  output logic                      reload,
  output logic [FE_CONFIG_BITS-1:0] shadow,
  output logic                      loaded
);

  oba_config_load #(
    .WIDTH       (FE_CONFIG_BITS),
    .RESET_VALUE (FE_CONFIG_RESET)
  ) u_load (
    .clk       (clk),
    .rst_n     (rst_n),
    .load_req  (load_req),
    .load_data (load_data),
    .load_ack  (load_ack),
    .reload    (reload),
    .shadow    (shadow),
    .loaded    (loaded)
  );

endmodule

module oba_crossing_core_shadow
  import oba_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        load_req,
  input  logic [CORE_CONFIG_BITS-1:0] load_data,
  output logic                        load_ack,
  output logic                        reload,
  output logic [CORE_CONFIG_BITS-1:0] shadow,
  output logic                        loaded
);

  oba_config_load #(
    .WIDTH       (CORE_CONFIG_BITS),
    .RESET_VALUE (CORE_CONFIG_RESET)
  ) u_load (
    .clk       (clk),
    .rst_n     (rst_n),
    .load_req  (load_req),
    .load_data (load_data),
    .load_ack  (load_ack),
    .reload    (reload),
    .shadow    (shadow),
    .loaded    (loaded)
  );

endmodule
