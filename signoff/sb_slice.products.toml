design = "designs/sb_slice.json"

[files]
synth = "build/sb_slice/1_synth.v"
odb = "build/sb_slice/final.odb"
gds = "build/sb_slice/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

# COVERAGE
[[coverage.exclude]]
module = "sb_allocator"
text = ["from_queue ? queue_warp[0] : in_warp", "push && count_after_pop == 2'(e)", "pop && e < 2", "end else if (advance) begin"]
reason = "the allocation stage holds only for a long head with no free token, and alloc_ready at the pins in cycle c needs five free tokens at the slice in cycle c - 2, which covers the issues of cycles c - 4 to c, so in this revision the skid queue never fills and the allocation write register is never held"
