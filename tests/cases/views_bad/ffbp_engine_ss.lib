library (ffbp_engine_ss) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  cell (ffbp_engine) {
    pin("core_clk") {
      direction : input;
      clock : true;
    }
    pin("fab_clk") {
      direction : input;
    }
    pin("par_data[0]") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("10,12",\
 "14,16");
        }
      }
    }
    pin("chd_valid") {
      direction : output;
    }
  }
}
