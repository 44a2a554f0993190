/* Excerpt in the form of a partition's timing view from write_timing_model, for make test-view-checks.
   Written by hand: as view_checks.lib, with the hold value of crd[0] (fall) 5 ps off its underated figure. */
library (m2s_sample_fast) {
  cell ("m2s_sample") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.5607;
    }
    pin("crd[0]") {
      direction : input;
      capacitance : 1.0715;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("222.06845");
        }
        fall_constraint(scalar) {
          values("230.82619");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-207.18227");
        }
        fall_constraint(scalar) {
          values("-203.49767");
        }
      }
    }
    pin("unused") {
      direction : input;
      capacitance : 0.0000;
    }
  }
}
