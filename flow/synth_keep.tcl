# kit cells that the wrappers instantiate stay as written, whatever their loads
yosys setattr -set keep 1 t:RM_IHPSG13_* t:sg13g2_*

# Register arrays are mapped to flip-flops here, word by word, and every flip-flop is kept
# from merging with an equal one. The final netlist then has one flip-flop for each RTL
# register bit under the RTL's name, which the register-by-register comparison with the
# RTL needs; later memory passes would otherwise widen the words and rename their bits.
yosys proc
yosys memory_collect
yosys memory_map
yosys setattr -set keep 1 t:\$dff t:\$adff t:\$dffe t:\$adffe t:\$dffsr t:\$aldff
