# ==============================================================================
# tru_top_eco2.spares.toml: spare flops in use, frozen exception
# ==============================================================================

# Written by make eco-spares from build/tru_top_eco2/reports/eco2_spares_used.rpt
[frozen]
except = [
    "spare_09_sdfrbpq_1_0",
    "spare_10_sdfrbpq_1_0",
    "spare_11_sdfrbpq_1_0",
    "spare_12_sdfrbpq_1_0",
    "spare_13_sdfrbpq_1_0",
    "spare_34_sdfrbpq_1_0",
    "spare_35_sdfrbpq_1_0",
    "spare_36_sdfrbpq_1_0",
    "spare_37_sdfrbpq_1_0",
]
