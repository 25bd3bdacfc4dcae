# kit cells that the wrappers instantiate stay as written, whatever their loads
yosys setattr -set keep 1 t:RM_IHPSG13_* t:sg13g2_*
