design = "design.json"

[vars]
slice_views = "build/sb_slice/views"

[files]
synth = "build/gyrfalcon_sb/1_synth.v"
odb = "build/gyrfalcon_sb/final.odb"
gds = "build/gyrfalcon_sb/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "sb_slice"
report = "build/signoff/$slice_run/report.json"
lef = "$slice_views/sb_slice_no_m6.lef"
gds = "build/sb_slice/final.gds"
lib = { slow = "$slice_views/sb_slice_SS.lib", typical = "$slice_views/sb_slice_TT.lib", fast = "$slice_views/sb_slice_FF.lib" }


# COVERAGE
[[coverage.exclude]]
module = "sb_allocator"
text = ["from_queue ? queue_warp[0] : in_warp", "push && count_after_pop == 2'(e)", "pop && e < 2", "end else if (advance) begin"]
reason = "the allocation stage holds only for a long head with no free token, and alloc_ready at the pins in cycle c needs five free tokens at the slice in cycle c - 2, which covers the issues of cycles c - 4 to c, so in this revision the skid queue never fills and the allocation write register is never held"
