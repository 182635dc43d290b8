# ----------------------------------------------------------------------------
# ncf_rewire.toml  Sign-off of a spare rewire on the final database
# ----------------------------------------------------------------------------

# Run with -D stage=8_rewire_final, after make spare-rewire
include = "signoff/ncf.toml"
name    = "ncf-rewire"

# A metal-only change: the same cells in the same places, pins and outline
[frozen]
start  = "build/ncf/7_final.odb"
keep   = ["placement", "base_layers", "ports", "pins", "outline"]
