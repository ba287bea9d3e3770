# M8 and M9 carry only the grid, and the platform gives them no resistance, which stops the drop
# analysis of the final report. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The final report's drop analysis is the layout tool's own. It takes the tool's default activity on every
# net, every clock and memory clock pin at full rate, the slow corner's power and the M9 straps as the
# source, so it reads several times the power of the workload and is no sign-off figure. The drop limit
# is judged by sign-off on the workload window's activity with the bumps as sources.
