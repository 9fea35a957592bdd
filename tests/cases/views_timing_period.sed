# fails: timing
# edits: tseq_slow_1p08V_125C.lib
# The model's least clock period above the core period
/timing_type : minimum_period;/,/^      }$/s/values("[0-9.]*")/values("9.0")/
