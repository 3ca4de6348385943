# instance area in um2 of the final layout at RTL freeze (run 9): cells, taps and macros
export MGC_INSTANCE_AREA = 32454.8
