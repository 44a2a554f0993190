/* Excerpt in the form of a timing view from write_timing_model, for make test-clock-tree-paths.
   Written by hand: the clock pin's tree paths are the arrivals at the pins of the sinks that test picks. */
library (m2s_sample_slow) {
  cell ("m2s_sample") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 9.4210;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("201.16684");
        }
        cell_fall(scalar) {
          values("234.53050");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("45.05705");
        }
        cell_fall(scalar) {
          values("586.41577");
        }
      }
    }
    pin("lnk_valid") {
      direction : input;
      capacitance : 0.6210;
    }
  }
}
