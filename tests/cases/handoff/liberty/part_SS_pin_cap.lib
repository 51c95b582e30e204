library (part_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,40,80");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40,80");
    index_2("0,40,80");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80");
    index_2("1.7,5.76,11.52,46.08");
  }
  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("part") {
    area : 217.7;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("184.5,195.9,215.1");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("218.4,229.7,248.9");
        }
      }
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
      pin("data_in[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(template_3) {
 values("127.4,116.1,107.7",\
 "139.2,128.0,119.5",\
 "147.7,136.5,128.0");
          }
          fall_constraint(template_3) {
 values("126.0,114.6,104.2",\
 "137.9,126.4,116.0",\
 "146.4,134.9,124.6");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(template_3) {
 values("-40.0,-27.7,-18.8",\
 "-50.7,-38.5,-29.6",\
 "-58.4,-46.2,-37.3");
          }
          fall_constraint(template_3) {
 values("-54.5,-41.8,-30.1",\
 "-65.2,-52.5,-40.8",\
 "-73.0,-60.3,-48.5");
          }
        }
      }
    }
    pin("ready") {
      direction : output;
      capacitance : 20.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("305.8,312.6,321.1,367.5",\
 "317.1,324.0,332.5,378.8",\
 "325.3,332.1,340.6,387.0");
        }
        cell_fall(template_4) {
 values("305.8,312.1,319.6,332.6",\
 "317.1,323.5,331.0,343.9",\
 "325.3,331.6,339.1,352.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("322.3,329.1,337.5,383.9",\
 "333.6,340.4,348.8,395.2",\
 "341.7,348.5,356.9,403.3");
        }
        cell_fall(template_4) {
 values("321.4,327.7,335.1,348.0",\
 "332.7,339.0,346.4,359.3",\
 "340.8,347.1,354.5,367.4");
        }
      }
    }
  }
}
