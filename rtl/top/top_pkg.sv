// Clock domains of the top level
package top_pkg;

  localparam int DOMAINS = 6;

  localparam int DOMAIN_TDC    = 0;
  localparam int DOMAIN_EVT    = 1;
  localparam int DOMAIN_REG    = 2;
  localparam int DOMAIN_TX     = 3;
  localparam int DOMAIN_RX     = 4;
  localparam int DOMAIN_PULSER = 5;

endpackage
