# SCAN CHAINS
# Global placement spreads the first order, so the chains are ordered again from the legal places
source $::env(SCAN_STITCH_TCL)
