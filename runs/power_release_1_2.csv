# Written by make power-figures (scripts/power_figures.py table) on the release 1.2 layout (commit bdeab90, run signoff-12),
# at eng_clk 909 ps with the macro power of release 1.1's limits (41.5 mW); copied from build/eco1/power/figures.csv
state,workload,release_1_0_mw,total_mw,change_pct,macros_mw,macro_fixed_mw,registers_mw,logic_mw,clock_mw,cells_1_0_mw,cells_mw,cells_change_pct,vdd_sw_mw,vdd_ao_mw
photo,"bench +test=photo, whole run",130.50,77.58,-40.6,56.51,41.50,9.92,6.02,5.14,89.00,36.08,-59.5,73.68,3.89
peak,"bench +test=peak, whole run (sign-off's workload)",132.04,80.20,-39.3,57.71,41.50,10.31,7.09,5.09,90.54,38.70,-57.3,76.28,3.92
idle,"powered, out of reset, no image, 2000 eng_clk cycles",120.93,45.26,-62.6,43.30,41.50,1.15,0.08,0.73,79.43,3.76,-95.3,44.23,1.03
held,"isolated and held in reset after a power-down, rail up, 2000 eng_clk cycles",120.91,45.26,-62.6,43.30,41.50,1.16,0.08,0.73,79.41,3.76,-95.3,44.23,1.03
off,VDD_AO cells of the held run,1.18,1.03,-12.3,0.00,0.00,0.63,0.03,0.38,1.18,1.03,-12.3,,1.03
