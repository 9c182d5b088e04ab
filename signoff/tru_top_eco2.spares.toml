# ==============================================================================
# tru_top_eco2.spares.toml: spare flops in use, frozen exception
# ==============================================================================

# Written by make eco-spares ECO=eco2 from the ECO's report
# build/tru_top_eco2/reports/eco2_spares_used.rpt. It stays empty until that
# layout is built, and the frozen check then fails on every spare flop that
# the ECO puts on a clock.
[frozen]
except = []
