# The twice-patched RTL with the top's LANES default at 4. The copy is no level and has no layout, so
# only its function is checked.
# The two-lane limits stay included because the lock check asks for them. Their throughput and die area
# goals are judged only by the goals check, which is not run on a copy. The bench holds each copy to
# LANES / 4 tracks a cycle and to 600 cycles an event.
include = "signoff/vrf.limits.toml"
design = "build/lanes4/src/design.json"

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]
