design = "designs/gyrfalcon_sb.$rev.json"

[vars]
rev = "eco"
slice_views = "build/$rev/sb_slice/views"

[files]
synth = "build/$rev/gyrfalcon_sb/1_synth.v"
odb = "build/$rev/gyrfalcon_sb/final.odb"
gds = "build/$rev/gyrfalcon_sb/final.gds"

# FROZEN
# The top's own layout is the base revision's finished database as it stands
# (make eco-top): its final.odb holds the same bytes as the base top's. Only
# the slice cell inside it changes, on the slice's metal and via layers, which
# the ECO slice's own [frozen] judges with base_layers. The sign-off command
# refuses a start that is the final layout itself, so the top is compared with
# the base's routed and repaired database, before the final stage's fill; the
# fill cells are the base's own, so base_layers is not kept here, and every
# metal and via layer is compared instead. The GDS comparison of the two tops
# (scripts/layout_compare.py layers) gives the layers that differ with the
# slice cells included.
[frozen]
start = "build/gyrfalcon_sb/5_3_route_repair.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the ECO revision changes the slice alone, whose abstract and pins stay as in the base revision"

[[macro]]
name = "fakeregfile_64x64"
model = ["build/$rev/rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "sb_slice"
report = "build/signoff/$slice_run/report.json"
lef = "$slice_views/sb_slice_no_m6.lef"
gds = "build/$rev/sb_slice/final.gds"
lib = { slow = "$slice_views/sb_slice_SS.lib", typical = "$slice_views/sb_slice_TT.lib", fast = "$slice_views/sb_slice_FF.lib" }

