/* Deliberate bad input of scripts/sram_view.py: a made-up one-pin cell whose
   view states no power, which the script must refuse (make check-sram-views). */
library(bad_no_power) {
    delay_model : table_lookup;
    time_unit : "1ns";
    capacitive_load_unit (1,pf);
    cell(bad_ram) {
        area : 1.0;
        pin(clk) {
            direction : input;
            capacitance : 0.025;
            clock : true;
        }
        pin(dout) {
            direction : output;
            timing() {
                related_pin : "clk";
                timing_type : rising_edge;
                cell_rise(scalar) { values ("0.2"); }
                cell_fall(scalar) { values ("0.2"); }
                rise_transition(scalar) { values ("0.05"); }
                fall_transition(scalar) { values ("0.05"); }
            }
        }
    }
}
