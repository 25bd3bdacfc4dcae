# kit cells that the wrappers instantiate stay as written, whatever their loads
yosys setattr -set keep 1 t:RM_IHPSG13_* t:sg13g2_*

# every RTL register keeps a flip-flop of its own, so that the final netlist compares
# with the RTL register by register; merging equal registers saved 38 flip-flops
yosys proc
yosys setattr -set keep 1 t:\$dff t:\$adff t:\$dffsr t:\$aldff
