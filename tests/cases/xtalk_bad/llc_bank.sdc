# Data bank constraints with a hold margin that no path meets

source constraints/llc_bank.sdc

# Ask for 300 ps of hold margin
set_clock_uncertainty -hold 300 [all_clocks]
