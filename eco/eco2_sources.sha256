# DEF and netlist of release 1.0 (run signoff-10) and of ECO 1 (layout eco1-2), written by sha256sum
# ECO 2 must leave both layouts as they are: make eco2_sources_unchanged compares a build with these.
cd73a94e769ea949aec6213703974e62930fbfd859d786ba1584e200df3d18c2  build/pnr/6_final.def
953616219462e653bda2f1660efb08f598fbed3272d1a6436180d590bea27aee  build/pnr/6_final.v
966c5b52d7b02399c9a5fdd9d2345e75781a470a3980f729912688d32488f382  build/eco/pnr/6_final.def
3f51fb817169b80d08b936d2cb93e716974b5ff826c3124a025f66332118164d  build/eco/pnr/6_final.v
