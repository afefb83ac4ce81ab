# ============================================================================
# leine_hsu.toml : sign-off configuration of the flat chip
# ============================================================================

include = "signoff/leine_hsu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/leine_hsu/1_synth.v"
odb   = "build/leine_hsu/6_final.odb"
gds   = "build/leine_hsu/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
