/* Deliberate bad input of scripts/sram_view.py: a made-up cell with a power
   group inside a timing group, so removing the power would change the timing
   group, which the script must refuse (make check-sram-views). */
library(bad_power_in_timing) {
    delay_model : table_lookup;
    time_unit : "1ns";
    capacitive_load_unit (1,pf);
    cell(bad_ram) {
        area : 1.0;
        pin(clk) {
            direction : input;
            capacitance : 0.025;
            clock : true;
            internal_power() {
                rise_power(scalar) { values ("1.0"); }
                fall_power(scalar) { values ("1.0"); }
            }
        }
        pin(dout) {
            direction : output;
            timing() {
                related_pin : "clk";
                timing_type : rising_edge;
                cell_rise(scalar) { values ("0.2"); }
                cell_fall(scalar) { values ("0.2"); }
                internal_power() {
                    rise_power(scalar) { values ("0.1"); }
                }
            }
        }
        cell_leakage_power : 10.0;
    }
}
