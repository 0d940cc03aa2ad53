package register_map_pkg;

  // word addresses
  parameter logic [9:0] ADDRESS_ID = 10'h000;
  parameter logic [9:0] ADDRESS_STATUS = 10'h001;
  parameter logic [9:0] ADDRESS_FLOW_INDEX = 10'h004;
  parameter logic [9:0] ADDRESS_FLOW_WEIGHT = 10'h005;
  parameter logic [9:0] ADDRESS_FLOW_RATE = 10'h006;
  parameter logic [9:0] ADDRESS_FLOW_FINISH = 10'h007;
  parameter logic [9:0] ADDRESS_FLOW_STATE = 10'h008;
  parameter logic [9:0] ADDRESS_ENQ_COUNT = 10'h010;
  parameter logic [9:0] ADDRESS_DEQ_COUNT = 10'h011;
  parameter logic [9:0] ADDRESS_STALL_COUNT = 10'h012;
  parameter logic [9:0] ADDRESS_SPLIT_COUNT = 10'h013;
  parameter logic [9:0] ADDRESS_MERGE_COUNT = 10'h014;
  parameter logic [9:0] ADDRESS_OCCUPANCY0 = 10'h018;
  parameter logic [9:0] ADDRESS_OCCUPANCY3 = 10'h01b;
  parameter logic [9:0] ADDRESS_TIME = 10'h01c;
  parameter logic [9:0] ADDRESS_VTIME = 10'h01d;

  parameter logic [31:0] ID_VALUE = 32'h4c53_0100;

endpackage
