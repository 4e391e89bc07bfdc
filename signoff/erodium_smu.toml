include = ["signoff/erodium_smu.limits.toml"]
design = "designs/erodium_smu.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# scan ports in functional mode, budgeted as the ingest and output ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.330]

# the hardened slice; its views are written from the release 1.2 slice,
# which release 1.2.1 keeps
[[macro]]
name = "smu_slice"
lef = "build/eco/smu_slice/views/smu_slice.lef"
gds = "build/eco/smu_slice/views/smu_slice.gds"
lib = { slow = "build/eco/smu_slice/views/smu_slice_ss.lib", fast = "build/eco/smu_slice/views/smu_slice_ff.lib", typical = "build/eco/smu_slice/views/smu_slice_tt.lib" }

[[mode]]
name = "func"
sdc = ["constraints/erodium_smu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erodium_smu_shift.sdc"]

# release 1.2.1's top, a new base from its RTL with release 1.2's slice
[files]
synth = "build/metal/erodium_smu/synth.v"
odb = "build/metal/erodium_smu/final.odb"
gds = "build/metal/erodium_smu/final.gds"

# bumps every 30 um on each rail, each fed along the 12 um of strap under its
# pad, as the top's power grid stage writes them (make top-pdn,
# power_sources.toml in its build folder)
[power]
sources.VDD = [["M9", 473.040, 10.071], ["M9", 473.040, 11.071], ["M9", 473.040, 12.071], ["M9", 473.040, 13.071], ["M9", 473.040, 14.071], ["M9", 473.040, 15.071], ["M9", 473.040, 16.071], ["M9", 473.040, 17.071], ["M9", 473.040, 18.071], ["M9", 473.040, 19.071], ["M9", 473.040, 20.071], ["M9", 473.040, 21.071], ["M9", 473.040, 22.071], ["M9", 473.040, 40.071], ["M9", 473.040, 41.071], ["M9", 473.040, 42.071], ["M9", 473.040, 43.071], ["M9", 473.040, 44.071], ["M9", 473.040, 45.071], ["M9", 473.040, 46.071], ["M9", 473.040, 47.071], ["M9", 473.040, 48.071], ["M9", 473.040, 49.071], ["M9", 473.040, 50.071], ["M9", 473.040, 51.071], ["M9", 473.040, 52.071], ["M9", 473.040, 70.071], ["M9", 473.040, 71.071], ["M9", 473.040, 72.071], ["M9", 473.040, 73.071], ["M9", 473.040, 74.071], ["M9", 473.040, 75.071], ["M9", 473.040, 76.071], ["M9", 473.040, 77.071], ["M9", 473.040, 78.071], ["M9", 473.040, 79.071], ["M9", 473.040, 80.071], ["M9", 473.040, 81.071], ["M9", 473.040, 82.071], ["M9", 473.040, 100.071], ["M9", 473.040, 101.071], ["M9", 473.040, 102.071], ["M9", 473.040, 103.071], ["M9", 473.040, 104.071], ["M9", 473.040, 105.071], ["M9", 473.040, 106.071], ["M9", 473.040, 107.071], ["M9", 473.040, 108.071], ["M9", 473.040, 109.071], ["M9", 473.040, 110.071], ["M9", 473.040, 111.071], ["M9", 473.040, 112.071], ["M9", 443.040, 10.071], ["M9", 443.040, 11.071], ["M9", 443.040, 12.071], ["M9", 443.040, 13.071], ["M9", 443.040, 14.071], ["M9", 443.040, 15.071], ["M9", 443.040, 16.071], ["M9", 443.040, 17.071], ["M9", 443.040, 18.071], ["M9", 443.040, 19.071], ["M9", 443.040, 20.071], ["M9", 443.040, 21.071], ["M9", 443.040, 22.071], ["M9", 443.040, 40.071], ["M9", 443.040, 41.071], ["M9", 443.040, 42.071], ["M9", 443.040, 43.071], ["M9", 443.040, 44.071], ["M9", 443.040, 45.071], ["M9", 443.040, 46.071], ["M9", 443.040, 47.071], ["M9", 443.040, 48.071], ["M9", 443.040, 49.071], ["M9", 443.040, 50.071], ["M9", 443.040, 51.071], ["M9", 443.040, 52.071], ["M9", 443.040, 70.071], ["M9", 443.040, 71.071], ["M9", 443.040, 72.071], ["M9", 443.040, 73.071], ["M9", 443.040, 74.071], ["M9", 443.040, 75.071], ["M9", 443.040, 76.071], ["M9", 443.040, 77.071], ["M9", 443.040, 78.071], ["M9", 443.040, 79.071], ["M9", 443.040, 80.071], ["M9", 443.040, 81.071], ["M9", 443.040, 82.071], ["M9", 443.040, 100.071], ["M9", 443.040, 101.071], ["M9", 443.040, 102.071], ["M9", 443.040, 103.071], ["M9", 443.040, 104.071], ["M9", 443.040, 105.071], ["M9", 443.040, 106.071], ["M9", 443.040, 107.071], ["M9", 443.040, 108.071], ["M9", 443.040, 109.071], ["M9", 443.040, 110.071], ["M9", 443.040, 111.071], ["M9", 443.040, 112.071], ["M9", 413.040, 10.071], ["M9", 413.040, 11.071], ["M9", 413.040, 12.071], ["M9", 413.040, 13.071], ["M9", 413.040, 14.071], ["M9", 413.040, 15.071], ["M9", 413.040, 16.071], ["M9", 413.040, 17.071], ["M9", 413.040, 18.071], ["M9", 413.040, 19.071], ["M9", 413.040, 20.071], ["M9", 413.040, 21.071], ["M9", 413.040, 22.071], ["M9", 413.040, 40.071], ["M9", 413.040, 41.071], ["M9", 413.040, 42.071], ["M9", 413.040, 43.071], ["M9", 413.040, 44.071], ["M9", 413.040, 45.071], ["M9", 413.040, 46.071], ["M9", 413.040, 47.071], ["M9", 413.040, 48.071], ["M9", 413.040, 49.071], ["M9", 413.040, 50.071], ["M9", 413.040, 51.071], ["M9", 413.040, 52.071], ["M9", 413.040, 70.071], ["M9", 413.040, 71.071], ["M9", 413.040, 72.071], ["M9", 413.040, 73.071], ["M9", 413.040, 74.071], ["M9", 413.040, 75.071], ["M9", 413.040, 76.071], ["M9", 413.040, 77.071], ["M9", 413.040, 78.071], ["M9", 413.040, 79.071], ["M9", 413.040, 80.071], ["M9", 413.040, 81.071], ["M9", 413.040, 82.071], ["M9", 413.040, 100.071], ["M9", 413.040, 101.071], ["M9", 413.040, 102.071], ["M9", 413.040, 103.071], ["M9", 413.040, 104.071], ["M9", 413.040, 105.071], ["M9", 413.040, 106.071], ["M9", 413.040, 107.071], ["M9", 413.040, 108.071], ["M9", 413.040, 109.071], ["M9", 413.040, 110.071], ["M9", 413.040, 111.071], ["M9", 413.040, 112.071], ["M9", 383.040, 10.071], ["M9", 383.040, 11.071], ["M9", 383.040, 12.071], ["M9", 383.040, 13.071], ["M9", 383.040, 14.071], ["M9", 383.040, 15.071], ["M9", 383.040, 16.071], ["M9", 383.040, 17.071], ["M9", 383.040, 18.071], ["M9", 383.040, 19.071], ["M9", 383.040, 20.071], ["M9", 383.040, 21.071], ["M9", 383.040, 22.071], ["M9", 383.040, 40.071], ["M9", 383.040, 41.071], ["M9", 383.040, 42.071], ["M9", 383.040, 43.071], ["M9", 383.040, 44.071], ["M9", 383.040, 45.071], ["M9", 383.040, 46.071], ["M9", 383.040, 47.071], ["M9", 383.040, 48.071], ["M9", 383.040, 49.071], ["M9", 383.040, 50.071], ["M9", 383.040, 51.071], ["M9", 383.040, 52.071], ["M9", 383.040, 70.071], ["M9", 383.040, 71.071], ["M9", 383.040, 72.071], ["M9", 383.040, 73.071], ["M9", 383.040, 74.071], ["M9", 383.040, 75.071], ["M9", 383.040, 76.071], ["M9", 383.040, 77.071], ["M9", 383.040, 78.071], ["M9", 383.040, 79.071], ["M9", 383.040, 80.071], ["M9", 383.040, 81.071], ["M9", 383.040, 82.071], ["M9", 383.040, 100.071], ["M9", 383.040, 101.071], ["M9", 383.040, 102.071], ["M9", 383.040, 103.071], ["M9", 383.040, 104.071], ["M9", 383.040, 105.071], ["M9", 383.040, 106.071], ["M9", 383.040, 107.071], ["M9", 383.040, 108.071], ["M9", 383.040, 109.071], ["M9", 383.040, 110.071], ["M9", 383.040, 111.071], ["M9", 383.040, 112.071], ["M9", 353.040, 10.071], ["M9", 353.040, 11.071], ["M9", 353.040, 12.071], ["M9", 353.040, 13.071], ["M9", 353.040, 14.071], ["M9", 353.040, 15.071], ["M9", 353.040, 16.071], ["M9", 353.040, 17.071], ["M9", 353.040, 18.071], ["M9", 353.040, 19.071], ["M9", 353.040, 20.071], ["M9", 353.040, 21.071], ["M9", 353.040, 22.071], ["M9", 353.040, 40.071], ["M9", 353.040, 41.071], ["M9", 353.040, 42.071], ["M9", 353.040, 43.071], ["M9", 353.040, 44.071], ["M9", 353.040, 45.071], ["M9", 353.040, 46.071], ["M9", 353.040, 47.071], ["M9", 353.040, 48.071], ["M9", 353.040, 49.071], ["M9", 353.040, 50.071], ["M9", 353.040, 51.071], ["M9", 353.040, 52.071], ["M9", 353.040, 70.071], ["M9", 353.040, 71.071], ["M9", 353.040, 72.071], ["M9", 353.040, 73.071], ["M9", 353.040, 74.071], ["M9", 353.040, 75.071], ["M9", 353.040, 76.071], ["M9", 353.040, 77.071], ["M9", 353.040, 78.071], ["M9", 353.040, 79.071], ["M9", 353.040, 80.071], ["M9", 353.040, 81.071], ["M9", 353.040, 82.071], ["M9", 353.040, 100.071], ["M9", 353.040, 101.071], ["M9", 353.040, 102.071], ["M9", 353.040, 103.071], ["M9", 353.040, 104.071], ["M9", 353.040, 105.071], ["M9", 353.040, 106.071], ["M9", 353.040, 107.071], ["M9", 353.040, 108.071], ["M9", 353.040, 109.071], ["M9", 353.040, 110.071], ["M9", 353.040, 111.071], ["M9", 353.040, 112.071], ["M9", 323.040, 10.071], ["M9", 323.040, 11.071], ["M9", 323.040, 12.071], ["M9", 323.040, 13.071], ["M9", 323.040, 14.071], ["M9", 323.040, 15.071], ["M9", 323.040, 16.071], ["M9", 323.040, 17.071], ["M9", 323.040, 18.071], ["M9", 323.040, 19.071], ["M9", 323.040, 20.071], ["M9", 323.040, 21.071], ["M9", 323.040, 22.071], ["M9", 323.040, 40.071], ["M9", 323.040, 41.071], ["M9", 323.040, 42.071], ["M9", 323.040, 43.071], ["M9", 323.040, 44.071], ["M9", 323.040, 45.071], ["M9", 323.040, 46.071], ["M9", 323.040, 47.071], ["M9", 323.040, 48.071], ["M9", 323.040, 49.071], ["M9", 323.040, 50.071], ["M9", 323.040, 51.071], ["M9", 323.040, 52.071], ["M9", 323.040, 70.071], ["M9", 323.040, 71.071], ["M9", 323.040, 72.071], ["M9", 323.040, 73.071], ["M9", 323.040, 74.071], ["M9", 323.040, 75.071], ["M9", 323.040, 76.071], ["M9", 323.040, 77.071], ["M9", 323.040, 78.071], ["M9", 323.040, 79.071], ["M9", 323.040, 80.071], ["M9", 323.040, 81.071], ["M9", 323.040, 82.071], ["M9", 323.040, 100.071], ["M9", 323.040, 101.071], ["M9", 323.040, 102.071], ["M9", 323.040, 103.071], ["M9", 323.040, 104.071], ["M9", 323.040, 105.071], ["M9", 323.040, 106.071], ["M9", 323.040, 107.071], ["M9", 323.040, 108.071], ["M9", 323.040, 109.071], ["M9", 323.040, 110.071], ["M9", 323.040, 111.071], ["M9", 323.040, 112.071], ["M9", 293.040, 10.071], ["M9", 293.040, 11.071], ["M9", 293.040, 12.071], ["M9", 293.040, 13.071], ["M9", 293.040, 14.071], ["M9", 293.040, 15.071], ["M9", 293.040, 16.071], ["M9", 293.040, 17.071], ["M9", 293.040, 18.071], ["M9", 293.040, 19.071], ["M9", 293.040, 20.071], ["M9", 293.040, 21.071], ["M9", 293.040, 22.071], ["M9", 293.040, 40.071], ["M9", 293.040, 41.071], ["M9", 293.040, 42.071], ["M9", 293.040, 43.071], ["M9", 293.040, 44.071], ["M9", 293.040, 45.071], ["M9", 293.040, 46.071], ["M9", 293.040, 47.071], ["M9", 293.040, 48.071], ["M9", 293.040, 49.071], ["M9", 293.040, 50.071], ["M9", 293.040, 51.071], ["M9", 293.040, 52.071], ["M9", 293.040, 70.071], ["M9", 293.040, 71.071], ["M9", 293.040, 72.071], ["M9", 293.040, 73.071], ["M9", 293.040, 74.071], ["M9", 293.040, 75.071], ["M9", 293.040, 76.071], ["M9", 293.040, 77.071], ["M9", 293.040, 78.071], ["M9", 293.040, 79.071], ["M9", 293.040, 80.071], ["M9", 293.040, 81.071], ["M9", 293.040, 82.071], ["M9", 293.040, 100.071], ["M9", 293.040, 101.071], ["M9", 293.040, 102.071], ["M9", 293.040, 103.071], ["M9", 293.040, 104.071], ["M9", 293.040, 105.071], ["M9", 293.040, 106.071], ["M9", 293.040, 107.071], ["M9", 293.040, 108.071], ["M9", 293.040, 109.071], ["M9", 293.040, 110.071], ["M9", 293.040, 111.071], ["M9", 293.040, 112.071], ["M9", 263.040, 10.071], ["M9", 263.040, 11.071], ["M9", 263.040, 12.071], ["M9", 263.040, 13.071], ["M9", 263.040, 14.071], ["M9", 263.040, 15.071], ["M9", 263.040, 16.071], ["M9", 263.040, 17.071], ["M9", 263.040, 18.071], ["M9", 263.040, 19.071], ["M9", 263.040, 20.071], ["M9", 263.040, 21.071], ["M9", 263.040, 22.071], ["M9", 263.040, 40.071], ["M9", 263.040, 41.071], ["M9", 263.040, 42.071], ["M9", 263.040, 43.071], ["M9", 263.040, 44.071], ["M9", 263.040, 45.071], ["M9", 263.040, 46.071], ["M9", 263.040, 47.071], ["M9", 263.040, 48.071], ["M9", 263.040, 49.071], ["M9", 263.040, 50.071], ["M9", 263.040, 51.071], ["M9", 263.040, 52.071], ["M9", 263.040, 70.071], ["M9", 263.040, 71.071], ["M9", 263.040, 72.071], ["M9", 263.040, 73.071], ["M9", 263.040, 74.071], ["M9", 263.040, 75.071], ["M9", 263.040, 76.071], ["M9", 263.040, 77.071], ["M9", 263.040, 78.071], ["M9", 263.040, 79.071], ["M9", 263.040, 80.071], ["M9", 263.040, 81.071], ["M9", 263.040, 82.071], ["M9", 263.040, 100.071], ["M9", 263.040, 101.071], ["M9", 263.040, 102.071], ["M9", 263.040, 103.071], ["M9", 263.040, 104.071], ["M9", 263.040, 105.071], ["M9", 263.040, 106.071], ["M9", 263.040, 107.071], ["M9", 263.040, 108.071], ["M9", 263.040, 109.071], ["M9", 263.040, 110.071], ["M9", 263.040, 111.071], ["M9", 263.040, 112.071], ["M9", 233.040, 10.071], ["M9", 233.040, 11.071], ["M9", 233.040, 12.071], ["M9", 233.040, 13.071], ["M9", 233.040, 14.071], ["M9", 233.040, 15.071], ["M9", 233.040, 16.071], ["M9", 233.040, 17.071], ["M9", 233.040, 18.071], ["M9", 233.040, 19.071], ["M9", 233.040, 20.071], ["M9", 233.040, 21.071], ["M9", 233.040, 22.071], ["M9", 233.040, 40.071], ["M9", 233.040, 41.071], ["M9", 233.040, 42.071], ["M9", 233.040, 43.071], ["M9", 233.040, 44.071], ["M9", 233.040, 45.071], ["M9", 233.040, 46.071], ["M9", 233.040, 47.071], ["M9", 233.040, 48.071], ["M9", 233.040, 49.071], ["M9", 233.040, 50.071], ["M9", 233.040, 51.071], ["M9", 233.040, 52.071], ["M9", 233.040, 70.071], ["M9", 233.040, 71.071], ["M9", 233.040, 72.071], ["M9", 233.040, 73.071], ["M9", 233.040, 74.071], ["M9", 233.040, 75.071], ["M9", 233.040, 76.071], ["M9", 233.040, 77.071], ["M9", 233.040, 78.071], ["M9", 233.040, 79.071], ["M9", 233.040, 80.071], ["M9", 233.040, 81.071], ["M9", 233.040, 82.071], ["M9", 233.040, 100.071], ["M9", 233.040, 101.071], ["M9", 233.040, 102.071], ["M9", 233.040, 103.071], ["M9", 233.040, 104.071], ["M9", 233.040, 105.071], ["M9", 233.040, 106.071], ["M9", 233.040, 107.071], ["M9", 233.040, 108.071], ["M9", 233.040, 109.071], ["M9", 233.040, 110.071], ["M9", 233.040, 111.071], ["M9", 233.040, 112.071], ["M9", 203.040, 10.071], ["M9", 203.040, 11.071], ["M9", 203.040, 12.071], ["M9", 203.040, 13.071], ["M9", 203.040, 14.071], ["M9", 203.040, 15.071], ["M9", 203.040, 16.071], ["M9", 203.040, 17.071], ["M9", 203.040, 18.071], ["M9", 203.040, 19.071], ["M9", 203.040, 20.071], ["M9", 203.040, 21.071], ["M9", 203.040, 22.071], ["M9", 203.040, 40.071], ["M9", 203.040, 41.071], ["M9", 203.040, 42.071], ["M9", 203.040, 43.071], ["M9", 203.040, 44.071], ["M9", 203.040, 45.071], ["M9", 203.040, 46.071], ["M9", 203.040, 47.071], ["M9", 203.040, 48.071], ["M9", 203.040, 49.071], ["M9", 203.040, 50.071], ["M9", 203.040, 51.071], ["M9", 203.040, 52.071], ["M9", 203.040, 70.071], ["M9", 203.040, 71.071], ["M9", 203.040, 72.071], ["M9", 203.040, 73.071], ["M9", 203.040, 74.071], ["M9", 203.040, 75.071], ["M9", 203.040, 76.071], ["M9", 203.040, 77.071], ["M9", 203.040, 78.071], ["M9", 203.040, 79.071], ["M9", 203.040, 80.071], ["M9", 203.040, 81.071], ["M9", 203.040, 82.071], ["M9", 203.040, 100.071], ["M9", 203.040, 101.071], ["M9", 203.040, 102.071], ["M9", 203.040, 103.071], ["M9", 203.040, 104.071], ["M9", 203.040, 105.071], ["M9", 203.040, 106.071], ["M9", 203.040, 107.071], ["M9", 203.040, 108.071], ["M9", 203.040, 109.071], ["M9", 203.040, 110.071], ["M9", 203.040, 111.071], ["M9", 203.040, 112.071], ["M9", 173.040, 10.071], ["M9", 173.040, 11.071], ["M9", 173.040, 12.071], ["M9", 173.040, 13.071], ["M9", 173.040, 14.071], ["M9", 173.040, 15.071], ["M9", 173.040, 16.071], ["M9", 173.040, 17.071], ["M9", 173.040, 18.071], ["M9", 173.040, 19.071], ["M9", 173.040, 20.071], ["M9", 173.040, 21.071], ["M9", 173.040, 22.071], ["M9", 173.040, 40.071], ["M9", 173.040, 41.071], ["M9", 173.040, 42.071], ["M9", 173.040, 43.071], ["M9", 173.040, 44.071], ["M9", 173.040, 45.071], ["M9", 173.040, 46.071], ["M9", 173.040, 47.071], ["M9", 173.040, 48.071], ["M9", 173.040, 49.071], ["M9", 173.040, 50.071], ["M9", 173.040, 51.071], ["M9", 173.040, 52.071], ["M9", 173.040, 70.071], ["M9", 173.040, 71.071], ["M9", 173.040, 72.071], ["M9", 173.040, 73.071], ["M9", 173.040, 74.071], ["M9", 173.040, 75.071], ["M9", 173.040, 76.071], ["M9", 173.040, 77.071], ["M9", 173.040, 78.071], ["M9", 173.040, 79.071], ["M9", 173.040, 80.071], ["M9", 173.040, 81.071], ["M9", 173.040, 82.071], ["M9", 173.040, 100.071], ["M9", 173.040, 101.071], ["M9", 173.040, 102.071], ["M9", 173.040, 103.071], ["M9", 173.040, 104.071], ["M9", 173.040, 105.071], ["M9", 173.040, 106.071], ["M9", 173.040, 107.071], ["M9", 173.040, 108.071], ["M9", 173.040, 109.071], ["M9", 173.040, 110.071], ["M9", 173.040, 111.071], ["M9", 173.040, 112.071], ["M9", 143.040, 10.071], ["M9", 143.040, 11.071], ["M9", 143.040, 12.071], ["M9", 143.040, 13.071], ["M9", 143.040, 14.071], ["M9", 143.040, 15.071], ["M9", 143.040, 16.071], ["M9", 143.040, 17.071], ["M9", 143.040, 18.071], ["M9", 143.040, 19.071], ["M9", 143.040, 20.071], ["M9", 143.040, 21.071], ["M9", 143.040, 22.071], ["M9", 143.040, 40.071], ["M9", 143.040, 41.071], ["M9", 143.040, 42.071], ["M9", 143.040, 43.071], ["M9", 143.040, 44.071], ["M9", 143.040, 45.071], ["M9", 143.040, 46.071], ["M9", 143.040, 47.071], ["M9", 143.040, 48.071], ["M9", 143.040, 49.071], ["M9", 143.040, 50.071], ["M9", 143.040, 51.071], ["M9", 143.040, 52.071], ["M9", 143.040, 70.071], ["M9", 143.040, 71.071], ["M9", 143.040, 72.071], ["M9", 143.040, 73.071], ["M9", 143.040, 74.071], ["M9", 143.040, 75.071], ["M9", 143.040, 76.071], ["M9", 143.040, 77.071], ["M9", 143.040, 78.071], ["M9", 143.040, 79.071], ["M9", 143.040, 80.071], ["M9", 143.040, 81.071], ["M9", 143.040, 82.071], ["M9", 143.040, 100.071], ["M9", 143.040, 101.071], ["M9", 143.040, 102.071], ["M9", 143.040, 103.071], ["M9", 143.040, 104.071], ["M9", 143.040, 105.071], ["M9", 143.040, 106.071], ["M9", 143.040, 107.071], ["M9", 143.040, 108.071], ["M9", 143.040, 109.071], ["M9", 143.040, 110.071], ["M9", 143.040, 111.071], ["M9", 143.040, 112.071], ["M9", 113.040, 10.071], ["M9", 113.040, 11.071], ["M9", 113.040, 12.071], ["M9", 113.040, 13.071], ["M9", 113.040, 14.071], ["M9", 113.040, 15.071], ["M9", 113.040, 16.071], ["M9", 113.040, 17.071], ["M9", 113.040, 18.071], ["M9", 113.040, 19.071], ["M9", 113.040, 20.071], ["M9", 113.040, 21.071], ["M9", 113.040, 22.071], ["M9", 113.040, 40.071], ["M9", 113.040, 41.071], ["M9", 113.040, 42.071], ["M9", 113.040, 43.071], ["M9", 113.040, 44.071], ["M9", 113.040, 45.071], ["M9", 113.040, 46.071], ["M9", 113.040, 47.071], ["M9", 113.040, 48.071], ["M9", 113.040, 49.071], ["M9", 113.040, 50.071], ["M9", 113.040, 51.071], ["M9", 113.040, 52.071], ["M9", 113.040, 70.071], ["M9", 113.040, 71.071], ["M9", 113.040, 72.071], ["M9", 113.040, 73.071], ["M9", 113.040, 74.071], ["M9", 113.040, 75.071], ["M9", 113.040, 76.071], ["M9", 113.040, 77.071], ["M9", 113.040, 78.071], ["M9", 113.040, 79.071], ["M9", 113.040, 80.071], ["M9", 113.040, 81.071], ["M9", 113.040, 82.071], ["M9", 113.040, 100.071], ["M9", 113.040, 101.071], ["M9", 113.040, 102.071], ["M9", 113.040, 103.071], ["M9", 113.040, 104.071], ["M9", 113.040, 105.071], ["M9", 113.040, 106.071], ["M9", 113.040, 107.071], ["M9", 113.040, 108.071], ["M9", 113.040, 109.071], ["M9", 113.040, 110.071], ["M9", 113.040, 111.071], ["M9", 113.040, 112.071], ["M9", 83.040, 10.071], ["M9", 83.040, 11.071], ["M9", 83.040, 12.071], ["M9", 83.040, 13.071], ["M9", 83.040, 14.071], ["M9", 83.040, 15.071], ["M9", 83.040, 16.071], ["M9", 83.040, 17.071], ["M9", 83.040, 18.071], ["M9", 83.040, 19.071], ["M9", 83.040, 20.071], ["M9", 83.040, 21.071], ["M9", 83.040, 22.071], ["M9", 83.040, 40.071], ["M9", 83.040, 41.071], ["M9", 83.040, 42.071], ["M9", 83.040, 43.071], ["M9", 83.040, 44.071], ["M9", 83.040, 45.071], ["M9", 83.040, 46.071], ["M9", 83.040, 47.071], ["M9", 83.040, 48.071], ["M9", 83.040, 49.071], ["M9", 83.040, 50.071], ["M9", 83.040, 51.071], ["M9", 83.040, 52.071], ["M9", 83.040, 70.071], ["M9", 83.040, 71.071], ["M9", 83.040, 72.071], ["M9", 83.040, 73.071], ["M9", 83.040, 74.071], ["M9", 83.040, 75.071], ["M9", 83.040, 76.071], ["M9", 83.040, 77.071], ["M9", 83.040, 78.071], ["M9", 83.040, 79.071], ["M9", 83.040, 80.071], ["M9", 83.040, 81.071], ["M9", 83.040, 82.071], ["M9", 83.040, 100.071], ["M9", 83.040, 101.071], ["M9", 83.040, 102.071], ["M9", 83.040, 103.071], ["M9", 83.040, 104.071], ["M9", 83.040, 105.071], ["M9", 83.040, 106.071], ["M9", 83.040, 107.071], ["M9", 83.040, 108.071], ["M9", 83.040, 109.071], ["M9", 83.040, 110.071], ["M9", 83.040, 111.071], ["M9", 83.040, 112.071], ["M9", 53.040, 10.071], ["M9", 53.040, 11.071], ["M9", 53.040, 12.071], ["M9", 53.040, 13.071], ["M9", 53.040, 14.071], ["M9", 53.040, 15.071], ["M9", 53.040, 16.071], ["M9", 53.040, 17.071], ["M9", 53.040, 18.071], ["M9", 53.040, 19.071], ["M9", 53.040, 20.071], ["M9", 53.040, 21.071], ["M9", 53.040, 22.071], ["M9", 53.040, 40.071], ["M9", 53.040, 41.071], ["M9", 53.040, 42.071], ["M9", 53.040, 43.071], ["M9", 53.040, 44.071], ["M9", 53.040, 45.071], ["M9", 53.040, 46.071], ["M9", 53.040, 47.071], ["M9", 53.040, 48.071], ["M9", 53.040, 49.071], ["M9", 53.040, 50.071], ["M9", 53.040, 51.071], ["M9", 53.040, 52.071], ["M9", 53.040, 70.071], ["M9", 53.040, 71.071], ["M9", 53.040, 72.071], ["M9", 53.040, 73.071], ["M9", 53.040, 74.071], ["M9", 53.040, 75.071], ["M9", 53.040, 76.071], ["M9", 53.040, 77.071], ["M9", 53.040, 78.071], ["M9", 53.040, 79.071], ["M9", 53.040, 80.071], ["M9", 53.040, 81.071], ["M9", 53.040, 82.071], ["M9", 53.040, 100.071], ["M9", 53.040, 101.071], ["M9", 53.040, 102.071], ["M9", 53.040, 103.071], ["M9", 53.040, 104.071], ["M9", 53.040, 105.071], ["M9", 53.040, 106.071], ["M9", 53.040, 107.071], ["M9", 53.040, 108.071], ["M9", 53.040, 109.071], ["M9", 53.040, 110.071], ["M9", 53.040, 111.071], ["M9", 53.040, 112.071], ["M9", 23.040, 10.071], ["M9", 23.040, 11.071], ["M9", 23.040, 12.071], ["M9", 23.040, 13.071], ["M9", 23.040, 14.071], ["M9", 23.040, 15.071], ["M9", 23.040, 16.071], ["M9", 23.040, 17.071], ["M9", 23.040, 18.071], ["M9", 23.040, 19.071], ["M9", 23.040, 20.071], ["M9", 23.040, 21.071], ["M9", 23.040, 22.071], ["M9", 23.040, 40.071], ["M9", 23.040, 41.071], ["M9", 23.040, 42.071], ["M9", 23.040, 43.071], ["M9", 23.040, 44.071], ["M9", 23.040, 45.071], ["M9", 23.040, 46.071], ["M9", 23.040, 47.071], ["M9", 23.040, 48.071], ["M9", 23.040, 49.071], ["M9", 23.040, 50.071], ["M9", 23.040, 51.071], ["M9", 23.040, 52.071], ["M9", 23.040, 70.071], ["M9", 23.040, 71.071], ["M9", 23.040, 72.071], ["M9", 23.040, 73.071], ["M9", 23.040, 74.071], ["M9", 23.040, 75.071], ["M9", 23.040, 76.071], ["M9", 23.040, 77.071], ["M9", 23.040, 78.071], ["M9", 23.040, 79.071], ["M9", 23.040, 80.071], ["M9", 23.040, 81.071], ["M9", 23.040, 82.071], ["M9", 23.040, 100.071], ["M9", 23.040, 101.071], ["M9", 23.040, 102.071], ["M9", 23.040, 103.071], ["M9", 23.040, 104.071], ["M9", 23.040, 105.071], ["M9", 23.040, 106.071], ["M9", 23.040, 107.071], ["M9", 23.040, 108.071], ["M9", 23.040, 109.071], ["M9", 23.040, 110.071], ["M9", 23.040, 111.071], ["M9", 23.040, 112.071]]
sources.VSS = [["M9", 458.040, 25.071], ["M9", 458.040, 26.071], ["M9", 458.040, 27.071], ["M9", 458.040, 28.071], ["M9", 458.040, 29.071], ["M9", 458.040, 30.071], ["M9", 458.040, 31.071], ["M9", 458.040, 32.071], ["M9", 458.040, 33.071], ["M9", 458.040, 34.071], ["M9", 458.040, 35.071], ["M9", 458.040, 36.071], ["M9", 458.040, 37.071], ["M9", 458.040, 55.071], ["M9", 458.040, 56.071], ["M9", 458.040, 57.071], ["M9", 458.040, 58.071], ["M9", 458.040, 59.071], ["M9", 458.040, 60.071], ["M9", 458.040, 61.071], ["M9", 458.040, 62.071], ["M9", 458.040, 63.071], ["M9", 458.040, 64.071], ["M9", 458.040, 65.071], ["M9", 458.040, 66.071], ["M9", 458.040, 67.071], ["M9", 458.040, 85.071], ["M9", 458.040, 86.071], ["M9", 458.040, 87.071], ["M9", 458.040, 88.071], ["M9", 458.040, 89.071], ["M9", 458.040, 90.071], ["M9", 458.040, 91.071], ["M9", 458.040, 92.071], ["M9", 458.040, 93.071], ["M9", 458.040, 94.071], ["M9", 458.040, 95.071], ["M9", 458.040, 96.071], ["M9", 458.040, 97.071], ["M9", 458.040, 115.071], ["M9", 458.040, 116.071], ["M9", 458.040, 117.071], ["M9", 458.040, 118.071], ["M9", 458.040, 119.071], ["M9", 458.040, 120.071], ["M9", 458.040, 121.071], ["M9", 458.040, 122.071], ["M9", 458.040, 123.071], ["M9", 458.040, 124.071], ["M9", 458.040, 125.071], ["M9", 458.040, 126.071], ["M9", 458.040, 127.071], ["M9", 428.040, 25.071], ["M9", 428.040, 26.071], ["M9", 428.040, 27.071], ["M9", 428.040, 28.071], ["M9", 428.040, 29.071], ["M9", 428.040, 30.071], ["M9", 428.040, 31.071], ["M9", 428.040, 32.071], ["M9", 428.040, 33.071], ["M9", 428.040, 34.071], ["M9", 428.040, 35.071], ["M9", 428.040, 36.071], ["M9", 428.040, 37.071], ["M9", 428.040, 55.071], ["M9", 428.040, 56.071], ["M9", 428.040, 57.071], ["M9", 428.040, 58.071], ["M9", 428.040, 59.071], ["M9", 428.040, 60.071], ["M9", 428.040, 61.071], ["M9", 428.040, 62.071], ["M9", 428.040, 63.071], ["M9", 428.040, 64.071], ["M9", 428.040, 65.071], ["M9", 428.040, 66.071], ["M9", 428.040, 67.071], ["M9", 428.040, 85.071], ["M9", 428.040, 86.071], ["M9", 428.040, 87.071], ["M9", 428.040, 88.071], ["M9", 428.040, 89.071], ["M9", 428.040, 90.071], ["M9", 428.040, 91.071], ["M9", 428.040, 92.071], ["M9", 428.040, 93.071], ["M9", 428.040, 94.071], ["M9", 428.040, 95.071], ["M9", 428.040, 96.071], ["M9", 428.040, 97.071], ["M9", 428.040, 115.071], ["M9", 428.040, 116.071], ["M9", 428.040, 117.071], ["M9", 428.040, 118.071], ["M9", 428.040, 119.071], ["M9", 428.040, 120.071], ["M9", 428.040, 121.071], ["M9", 428.040, 122.071], ["M9", 428.040, 123.071], ["M9", 428.040, 124.071], ["M9", 428.040, 125.071], ["M9", 428.040, 126.071], ["M9", 428.040, 127.071], ["M9", 398.040, 25.071], ["M9", 398.040, 26.071], ["M9", 398.040, 27.071], ["M9", 398.040, 28.071], ["M9", 398.040, 29.071], ["M9", 398.040, 30.071], ["M9", 398.040, 31.071], ["M9", 398.040, 32.071], ["M9", 398.040, 33.071], ["M9", 398.040, 34.071], ["M9", 398.040, 35.071], ["M9", 398.040, 36.071], ["M9", 398.040, 37.071], ["M9", 398.040, 55.071], ["M9", 398.040, 56.071], ["M9", 398.040, 57.071], ["M9", 398.040, 58.071], ["M9", 398.040, 59.071], ["M9", 398.040, 60.071], ["M9", 398.040, 61.071], ["M9", 398.040, 62.071], ["M9", 398.040, 63.071], ["M9", 398.040, 64.071], ["M9", 398.040, 65.071], ["M9", 398.040, 66.071], ["M9", 398.040, 67.071], ["M9", 398.040, 85.071], ["M9", 398.040, 86.071], ["M9", 398.040, 87.071], ["M9", 398.040, 88.071], ["M9", 398.040, 89.071], ["M9", 398.040, 90.071], ["M9", 398.040, 91.071], ["M9", 398.040, 92.071], ["M9", 398.040, 93.071], ["M9", 398.040, 94.071], ["M9", 398.040, 95.071], ["M9", 398.040, 96.071], ["M9", 398.040, 97.071], ["M9", 398.040, 115.071], ["M9", 398.040, 116.071], ["M9", 398.040, 117.071], ["M9", 398.040, 118.071], ["M9", 398.040, 119.071], ["M9", 398.040, 120.071], ["M9", 398.040, 121.071], ["M9", 398.040, 122.071], ["M9", 398.040, 123.071], ["M9", 398.040, 124.071], ["M9", 398.040, 125.071], ["M9", 398.040, 126.071], ["M9", 398.040, 127.071], ["M9", 368.040, 25.071], ["M9", 368.040, 26.071], ["M9", 368.040, 27.071], ["M9", 368.040, 28.071], ["M9", 368.040, 29.071], ["M9", 368.040, 30.071], ["M9", 368.040, 31.071], ["M9", 368.040, 32.071], ["M9", 368.040, 33.071], ["M9", 368.040, 34.071], ["M9", 368.040, 35.071], ["M9", 368.040, 36.071], ["M9", 368.040, 37.071], ["M9", 368.040, 55.071], ["M9", 368.040, 56.071], ["M9", 368.040, 57.071], ["M9", 368.040, 58.071], ["M9", 368.040, 59.071], ["M9", 368.040, 60.071], ["M9", 368.040, 61.071], ["M9", 368.040, 62.071], ["M9", 368.040, 63.071], ["M9", 368.040, 64.071], ["M9", 368.040, 65.071], ["M9", 368.040, 66.071], ["M9", 368.040, 67.071], ["M9", 368.040, 85.071], ["M9", 368.040, 86.071], ["M9", 368.040, 87.071], ["M9", 368.040, 88.071], ["M9", 368.040, 89.071], ["M9", 368.040, 90.071], ["M9", 368.040, 91.071], ["M9", 368.040, 92.071], ["M9", 368.040, 93.071], ["M9", 368.040, 94.071], ["M9", 368.040, 95.071], ["M9", 368.040, 96.071], ["M9", 368.040, 97.071], ["M9", 368.040, 115.071], ["M9", 368.040, 116.071], ["M9", 368.040, 117.071], ["M9", 368.040, 118.071], ["M9", 368.040, 119.071], ["M9", 368.040, 120.071], ["M9", 368.040, 121.071], ["M9", 368.040, 122.071], ["M9", 368.040, 123.071], ["M9", 368.040, 124.071], ["M9", 368.040, 125.071], ["M9", 368.040, 126.071], ["M9", 368.040, 127.071], ["M9", 338.040, 25.071], ["M9", 338.040, 26.071], ["M9", 338.040, 27.071], ["M9", 338.040, 28.071], ["M9", 338.040, 29.071], ["M9", 338.040, 30.071], ["M9", 338.040, 31.071], ["M9", 338.040, 32.071], ["M9", 338.040, 33.071], ["M9", 338.040, 34.071], ["M9", 338.040, 35.071], ["M9", 338.040, 36.071], ["M9", 338.040, 37.071], ["M9", 338.040, 55.071], ["M9", 338.040, 56.071], ["M9", 338.040, 57.071], ["M9", 338.040, 58.071], ["M9", 338.040, 59.071], ["M9", 338.040, 60.071], ["M9", 338.040, 61.071], ["M9", 338.040, 62.071], ["M9", 338.040, 63.071], ["M9", 338.040, 64.071], ["M9", 338.040, 65.071], ["M9", 338.040, 66.071], ["M9", 338.040, 67.071], ["M9", 338.040, 85.071], ["M9", 338.040, 86.071], ["M9", 338.040, 87.071], ["M9", 338.040, 88.071], ["M9", 338.040, 89.071], ["M9", 338.040, 90.071], ["M9", 338.040, 91.071], ["M9", 338.040, 92.071], ["M9", 338.040, 93.071], ["M9", 338.040, 94.071], ["M9", 338.040, 95.071], ["M9", 338.040, 96.071], ["M9", 338.040, 97.071], ["M9", 338.040, 115.071], ["M9", 338.040, 116.071], ["M9", 338.040, 117.071], ["M9", 338.040, 118.071], ["M9", 338.040, 119.071], ["M9", 338.040, 120.071], ["M9", 338.040, 121.071], ["M9", 338.040, 122.071], ["M9", 338.040, 123.071], ["M9", 338.040, 124.071], ["M9", 338.040, 125.071], ["M9", 338.040, 126.071], ["M9", 338.040, 127.071], ["M9", 308.040, 25.071], ["M9", 308.040, 26.071], ["M9", 308.040, 27.071], ["M9", 308.040, 28.071], ["M9", 308.040, 29.071], ["M9", 308.040, 30.071], ["M9", 308.040, 31.071], ["M9", 308.040, 32.071], ["M9", 308.040, 33.071], ["M9", 308.040, 34.071], ["M9", 308.040, 35.071], ["M9", 308.040, 36.071], ["M9", 308.040, 37.071], ["M9", 308.040, 55.071], ["M9", 308.040, 56.071], ["M9", 308.040, 57.071], ["M9", 308.040, 58.071], ["M9", 308.040, 59.071], ["M9", 308.040, 60.071], ["M9", 308.040, 61.071], ["M9", 308.040, 62.071], ["M9", 308.040, 63.071], ["M9", 308.040, 64.071], ["M9", 308.040, 65.071], ["M9", 308.040, 66.071], ["M9", 308.040, 67.071], ["M9", 308.040, 85.071], ["M9", 308.040, 86.071], ["M9", 308.040, 87.071], ["M9", 308.040, 88.071], ["M9", 308.040, 89.071], ["M9", 308.040, 90.071], ["M9", 308.040, 91.071], ["M9", 308.040, 92.071], ["M9", 308.040, 93.071], ["M9", 308.040, 94.071], ["M9", 308.040, 95.071], ["M9", 308.040, 96.071], ["M9", 308.040, 97.071], ["M9", 308.040, 115.071], ["M9", 308.040, 116.071], ["M9", 308.040, 117.071], ["M9", 308.040, 118.071], ["M9", 308.040, 119.071], ["M9", 308.040, 120.071], ["M9", 308.040, 121.071], ["M9", 308.040, 122.071], ["M9", 308.040, 123.071], ["M9", 308.040, 124.071], ["M9", 308.040, 125.071], ["M9", 308.040, 126.071], ["M9", 308.040, 127.071], ["M9", 278.040, 25.071], ["M9", 278.040, 26.071], ["M9", 278.040, 27.071], ["M9", 278.040, 28.071], ["M9", 278.040, 29.071], ["M9", 278.040, 30.071], ["M9", 278.040, 31.071], ["M9", 278.040, 32.071], ["M9", 278.040, 33.071], ["M9", 278.040, 34.071], ["M9", 278.040, 35.071], ["M9", 278.040, 36.071], ["M9", 278.040, 37.071], ["M9", 278.040, 55.071], ["M9", 278.040, 56.071], ["M9", 278.040, 57.071], ["M9", 278.040, 58.071], ["M9", 278.040, 59.071], ["M9", 278.040, 60.071], ["M9", 278.040, 61.071], ["M9", 278.040, 62.071], ["M9", 278.040, 63.071], ["M9", 278.040, 64.071], ["M9", 278.040, 65.071], ["M9", 278.040, 66.071], ["M9", 278.040, 67.071], ["M9", 278.040, 85.071], ["M9", 278.040, 86.071], ["M9", 278.040, 87.071], ["M9", 278.040, 88.071], ["M9", 278.040, 89.071], ["M9", 278.040, 90.071], ["M9", 278.040, 91.071], ["M9", 278.040, 92.071], ["M9", 278.040, 93.071], ["M9", 278.040, 94.071], ["M9", 278.040, 95.071], ["M9", 278.040, 96.071], ["M9", 278.040, 97.071], ["M9", 278.040, 115.071], ["M9", 278.040, 116.071], ["M9", 278.040, 117.071], ["M9", 278.040, 118.071], ["M9", 278.040, 119.071], ["M9", 278.040, 120.071], ["M9", 278.040, 121.071], ["M9", 278.040, 122.071], ["M9", 278.040, 123.071], ["M9", 278.040, 124.071], ["M9", 278.040, 125.071], ["M9", 278.040, 126.071], ["M9", 278.040, 127.071], ["M9", 248.040, 25.071], ["M9", 248.040, 26.071], ["M9", 248.040, 27.071], ["M9", 248.040, 28.071], ["M9", 248.040, 29.071], ["M9", 248.040, 30.071], ["M9", 248.040, 31.071], ["M9", 248.040, 32.071], ["M9", 248.040, 33.071], ["M9", 248.040, 34.071], ["M9", 248.040, 35.071], ["M9", 248.040, 36.071], ["M9", 248.040, 37.071], ["M9", 248.040, 55.071], ["M9", 248.040, 56.071], ["M9", 248.040, 57.071], ["M9", 248.040, 58.071], ["M9", 248.040, 59.071], ["M9", 248.040, 60.071], ["M9", 248.040, 61.071], ["M9", 248.040, 62.071], ["M9", 248.040, 63.071], ["M9", 248.040, 64.071], ["M9", 248.040, 65.071], ["M9", 248.040, 66.071], ["M9", 248.040, 67.071], ["M9", 248.040, 85.071], ["M9", 248.040, 86.071], ["M9", 248.040, 87.071], ["M9", 248.040, 88.071], ["M9", 248.040, 89.071], ["M9", 248.040, 90.071], ["M9", 248.040, 91.071], ["M9", 248.040, 92.071], ["M9", 248.040, 93.071], ["M9", 248.040, 94.071], ["M9", 248.040, 95.071], ["M9", 248.040, 96.071], ["M9", 248.040, 97.071], ["M9", 248.040, 115.071], ["M9", 248.040, 116.071], ["M9", 248.040, 117.071], ["M9", 248.040, 118.071], ["M9", 248.040, 119.071], ["M9", 248.040, 120.071], ["M9", 248.040, 121.071], ["M9", 248.040, 122.071], ["M9", 248.040, 123.071], ["M9", 248.040, 124.071], ["M9", 248.040, 125.071], ["M9", 248.040, 126.071], ["M9", 248.040, 127.071], ["M9", 218.040, 25.071], ["M9", 218.040, 26.071], ["M9", 218.040, 27.071], ["M9", 218.040, 28.071], ["M9", 218.040, 29.071], ["M9", 218.040, 30.071], ["M9", 218.040, 31.071], ["M9", 218.040, 32.071], ["M9", 218.040, 33.071], ["M9", 218.040, 34.071], ["M9", 218.040, 35.071], ["M9", 218.040, 36.071], ["M9", 218.040, 37.071], ["M9", 218.040, 55.071], ["M9", 218.040, 56.071], ["M9", 218.040, 57.071], ["M9", 218.040, 58.071], ["M9", 218.040, 59.071], ["M9", 218.040, 60.071], ["M9", 218.040, 61.071], ["M9", 218.040, 62.071], ["M9", 218.040, 63.071], ["M9", 218.040, 64.071], ["M9", 218.040, 65.071], ["M9", 218.040, 66.071], ["M9", 218.040, 67.071], ["M9", 218.040, 85.071], ["M9", 218.040, 86.071], ["M9", 218.040, 87.071], ["M9", 218.040, 88.071], ["M9", 218.040, 89.071], ["M9", 218.040, 90.071], ["M9", 218.040, 91.071], ["M9", 218.040, 92.071], ["M9", 218.040, 93.071], ["M9", 218.040, 94.071], ["M9", 218.040, 95.071], ["M9", 218.040, 96.071], ["M9", 218.040, 97.071], ["M9", 218.040, 115.071], ["M9", 218.040, 116.071], ["M9", 218.040, 117.071], ["M9", 218.040, 118.071], ["M9", 218.040, 119.071], ["M9", 218.040, 120.071], ["M9", 218.040, 121.071], ["M9", 218.040, 122.071], ["M9", 218.040, 123.071], ["M9", 218.040, 124.071], ["M9", 218.040, 125.071], ["M9", 218.040, 126.071], ["M9", 218.040, 127.071], ["M9", 188.040, 25.071], ["M9", 188.040, 26.071], ["M9", 188.040, 27.071], ["M9", 188.040, 28.071], ["M9", 188.040, 29.071], ["M9", 188.040, 30.071], ["M9", 188.040, 31.071], ["M9", 188.040, 32.071], ["M9", 188.040, 33.071], ["M9", 188.040, 34.071], ["M9", 188.040, 35.071], ["M9", 188.040, 36.071], ["M9", 188.040, 37.071], ["M9", 188.040, 55.071], ["M9", 188.040, 56.071], ["M9", 188.040, 57.071], ["M9", 188.040, 58.071], ["M9", 188.040, 59.071], ["M9", 188.040, 60.071], ["M9", 188.040, 61.071], ["M9", 188.040, 62.071], ["M9", 188.040, 63.071], ["M9", 188.040, 64.071], ["M9", 188.040, 65.071], ["M9", 188.040, 66.071], ["M9", 188.040, 67.071], ["M9", 188.040, 85.071], ["M9", 188.040, 86.071], ["M9", 188.040, 87.071], ["M9", 188.040, 88.071], ["M9", 188.040, 89.071], ["M9", 188.040, 90.071], ["M9", 188.040, 91.071], ["M9", 188.040, 92.071], ["M9", 188.040, 93.071], ["M9", 188.040, 94.071], ["M9", 188.040, 95.071], ["M9", 188.040, 96.071], ["M9", 188.040, 97.071], ["M9", 188.040, 115.071], ["M9", 188.040, 116.071], ["M9", 188.040, 117.071], ["M9", 188.040, 118.071], ["M9", 188.040, 119.071], ["M9", 188.040, 120.071], ["M9", 188.040, 121.071], ["M9", 188.040, 122.071], ["M9", 188.040, 123.071], ["M9", 188.040, 124.071], ["M9", 188.040, 125.071], ["M9", 188.040, 126.071], ["M9", 188.040, 127.071], ["M9", 158.040, 25.071], ["M9", 158.040, 26.071], ["M9", 158.040, 27.071], ["M9", 158.040, 28.071], ["M9", 158.040, 29.071], ["M9", 158.040, 30.071], ["M9", 158.040, 31.071], ["M9", 158.040, 32.071], ["M9", 158.040, 33.071], ["M9", 158.040, 34.071], ["M9", 158.040, 35.071], ["M9", 158.040, 36.071], ["M9", 158.040, 37.071], ["M9", 158.040, 55.071], ["M9", 158.040, 56.071], ["M9", 158.040, 57.071], ["M9", 158.040, 58.071], ["M9", 158.040, 59.071], ["M9", 158.040, 60.071], ["M9", 158.040, 61.071], ["M9", 158.040, 62.071], ["M9", 158.040, 63.071], ["M9", 158.040, 64.071], ["M9", 158.040, 65.071], ["M9", 158.040, 66.071], ["M9", 158.040, 67.071], ["M9", 158.040, 85.071], ["M9", 158.040, 86.071], ["M9", 158.040, 87.071], ["M9", 158.040, 88.071], ["M9", 158.040, 89.071], ["M9", 158.040, 90.071], ["M9", 158.040, 91.071], ["M9", 158.040, 92.071], ["M9", 158.040, 93.071], ["M9", 158.040, 94.071], ["M9", 158.040, 95.071], ["M9", 158.040, 96.071], ["M9", 158.040, 97.071], ["M9", 158.040, 115.071], ["M9", 158.040, 116.071], ["M9", 158.040, 117.071], ["M9", 158.040, 118.071], ["M9", 158.040, 119.071], ["M9", 158.040, 120.071], ["M9", 158.040, 121.071], ["M9", 158.040, 122.071], ["M9", 158.040, 123.071], ["M9", 158.040, 124.071], ["M9", 158.040, 125.071], ["M9", 158.040, 126.071], ["M9", 158.040, 127.071], ["M9", 128.040, 25.071], ["M9", 128.040, 26.071], ["M9", 128.040, 27.071], ["M9", 128.040, 28.071], ["M9", 128.040, 29.071], ["M9", 128.040, 30.071], ["M9", 128.040, 31.071], ["M9", 128.040, 32.071], ["M9", 128.040, 33.071], ["M9", 128.040, 34.071], ["M9", 128.040, 35.071], ["M9", 128.040, 36.071], ["M9", 128.040, 37.071], ["M9", 128.040, 55.071], ["M9", 128.040, 56.071], ["M9", 128.040, 57.071], ["M9", 128.040, 58.071], ["M9", 128.040, 59.071], ["M9", 128.040, 60.071], ["M9", 128.040, 61.071], ["M9", 128.040, 62.071], ["M9", 128.040, 63.071], ["M9", 128.040, 64.071], ["M9", 128.040, 65.071], ["M9", 128.040, 66.071], ["M9", 128.040, 67.071], ["M9", 128.040, 85.071], ["M9", 128.040, 86.071], ["M9", 128.040, 87.071], ["M9", 128.040, 88.071], ["M9", 128.040, 89.071], ["M9", 128.040, 90.071], ["M9", 128.040, 91.071], ["M9", 128.040, 92.071], ["M9", 128.040, 93.071], ["M9", 128.040, 94.071], ["M9", 128.040, 95.071], ["M9", 128.040, 96.071], ["M9", 128.040, 97.071], ["M9", 128.040, 115.071], ["M9", 128.040, 116.071], ["M9", 128.040, 117.071], ["M9", 128.040, 118.071], ["M9", 128.040, 119.071], ["M9", 128.040, 120.071], ["M9", 128.040, 121.071], ["M9", 128.040, 122.071], ["M9", 128.040, 123.071], ["M9", 128.040, 124.071], ["M9", 128.040, 125.071], ["M9", 128.040, 126.071], ["M9", 128.040, 127.071], ["M9", 98.040, 25.071], ["M9", 98.040, 26.071], ["M9", 98.040, 27.071], ["M9", 98.040, 28.071], ["M9", 98.040, 29.071], ["M9", 98.040, 30.071], ["M9", 98.040, 31.071], ["M9", 98.040, 32.071], ["M9", 98.040, 33.071], ["M9", 98.040, 34.071], ["M9", 98.040, 35.071], ["M9", 98.040, 36.071], ["M9", 98.040, 37.071], ["M9", 98.040, 55.071], ["M9", 98.040, 56.071], ["M9", 98.040, 57.071], ["M9", 98.040, 58.071], ["M9", 98.040, 59.071], ["M9", 98.040, 60.071], ["M9", 98.040, 61.071], ["M9", 98.040, 62.071], ["M9", 98.040, 63.071], ["M9", 98.040, 64.071], ["M9", 98.040, 65.071], ["M9", 98.040, 66.071], ["M9", 98.040, 67.071], ["M9", 98.040, 85.071], ["M9", 98.040, 86.071], ["M9", 98.040, 87.071], ["M9", 98.040, 88.071], ["M9", 98.040, 89.071], ["M9", 98.040, 90.071], ["M9", 98.040, 91.071], ["M9", 98.040, 92.071], ["M9", 98.040, 93.071], ["M9", 98.040, 94.071], ["M9", 98.040, 95.071], ["M9", 98.040, 96.071], ["M9", 98.040, 97.071], ["M9", 98.040, 115.071], ["M9", 98.040, 116.071], ["M9", 98.040, 117.071], ["M9", 98.040, 118.071], ["M9", 98.040, 119.071], ["M9", 98.040, 120.071], ["M9", 98.040, 121.071], ["M9", 98.040, 122.071], ["M9", 98.040, 123.071], ["M9", 98.040, 124.071], ["M9", 98.040, 125.071], ["M9", 98.040, 126.071], ["M9", 98.040, 127.071], ["M9", 68.040, 25.071], ["M9", 68.040, 26.071], ["M9", 68.040, 27.071], ["M9", 68.040, 28.071], ["M9", 68.040, 29.071], ["M9", 68.040, 30.071], ["M9", 68.040, 31.071], ["M9", 68.040, 32.071], ["M9", 68.040, 33.071], ["M9", 68.040, 34.071], ["M9", 68.040, 35.071], ["M9", 68.040, 36.071], ["M9", 68.040, 37.071], ["M9", 68.040, 55.071], ["M9", 68.040, 56.071], ["M9", 68.040, 57.071], ["M9", 68.040, 58.071], ["M9", 68.040, 59.071], ["M9", 68.040, 60.071], ["M9", 68.040, 61.071], ["M9", 68.040, 62.071], ["M9", 68.040, 63.071], ["M9", 68.040, 64.071], ["M9", 68.040, 65.071], ["M9", 68.040, 66.071], ["M9", 68.040, 67.071], ["M9", 68.040, 85.071], ["M9", 68.040, 86.071], ["M9", 68.040, 87.071], ["M9", 68.040, 88.071], ["M9", 68.040, 89.071], ["M9", 68.040, 90.071], ["M9", 68.040, 91.071], ["M9", 68.040, 92.071], ["M9", 68.040, 93.071], ["M9", 68.040, 94.071], ["M9", 68.040, 95.071], ["M9", 68.040, 96.071], ["M9", 68.040, 97.071], ["M9", 68.040, 115.071], ["M9", 68.040, 116.071], ["M9", 68.040, 117.071], ["M9", 68.040, 118.071], ["M9", 68.040, 119.071], ["M9", 68.040, 120.071], ["M9", 68.040, 121.071], ["M9", 68.040, 122.071], ["M9", 68.040, 123.071], ["M9", 68.040, 124.071], ["M9", 68.040, 125.071], ["M9", 68.040, 126.071], ["M9", 68.040, 127.071], ["M9", 38.040, 25.071], ["M9", 38.040, 26.071], ["M9", 38.040, 27.071], ["M9", 38.040, 28.071], ["M9", 38.040, 29.071], ["M9", 38.040, 30.071], ["M9", 38.040, 31.071], ["M9", 38.040, 32.071], ["M9", 38.040, 33.071], ["M9", 38.040, 34.071], ["M9", 38.040, 35.071], ["M9", 38.040, 36.071], ["M9", 38.040, 37.071], ["M9", 38.040, 55.071], ["M9", 38.040, 56.071], ["M9", 38.040, 57.071], ["M9", 38.040, 58.071], ["M9", 38.040, 59.071], ["M9", 38.040, 60.071], ["M9", 38.040, 61.071], ["M9", 38.040, 62.071], ["M9", 38.040, 63.071], ["M9", 38.040, 64.071], ["M9", 38.040, 65.071], ["M9", 38.040, 66.071], ["M9", 38.040, 67.071], ["M9", 38.040, 85.071], ["M9", 38.040, 86.071], ["M9", 38.040, 87.071], ["M9", 38.040, 88.071], ["M9", 38.040, 89.071], ["M9", 38.040, 90.071], ["M9", 38.040, 91.071], ["M9", 38.040, 92.071], ["M9", 38.040, 93.071], ["M9", 38.040, 94.071], ["M9", 38.040, 95.071], ["M9", 38.040, 96.071], ["M9", 38.040, 97.071], ["M9", 38.040, 115.071], ["M9", 38.040, 116.071], ["M9", 38.040, 117.071], ["M9", 38.040, 118.071], ["M9", 38.040, 119.071], ["M9", 38.040, 120.071], ["M9", 38.040, 121.071], ["M9", 38.040, 122.071], ["M9", 38.040, 123.071], ["M9", 38.040, 124.071], ["M9", 38.040, 125.071], ["M9", 38.040, 126.071], ["M9", 38.040, 127.071], ["M9", 8.040, 25.071], ["M9", 8.040, 26.071], ["M9", 8.040, 27.071], ["M9", 8.040, 28.071], ["M9", 8.040, 29.071], ["M9", 8.040, 30.071], ["M9", 8.040, 31.071], ["M9", 8.040, 32.071], ["M9", 8.040, 33.071], ["M9", 8.040, 34.071], ["M9", 8.040, 35.071], ["M9", 8.040, 36.071], ["M9", 8.040, 37.071], ["M9", 8.040, 55.071], ["M9", 8.040, 56.071], ["M9", 8.040, 57.071], ["M9", 8.040, 58.071], ["M9", 8.040, 59.071], ["M9", 8.040, 60.071], ["M9", 8.040, 61.071], ["M9", 8.040, 62.071], ["M9", 8.040, 63.071], ["M9", 8.040, 64.071], ["M9", 8.040, 65.071], ["M9", 8.040, 66.071], ["M9", 8.040, 67.071], ["M9", 8.040, 85.071], ["M9", 8.040, 86.071], ["M9", 8.040, 87.071], ["M9", 8.040, 88.071], ["M9", 8.040, 89.071], ["M9", 8.040, 90.071], ["M9", 8.040, 91.071], ["M9", 8.040, 92.071], ["M9", 8.040, 93.071], ["M9", 8.040, 94.071], ["M9", 8.040, 95.071], ["M9", 8.040, 96.071], ["M9", 8.040, 97.071], ["M9", 8.040, 115.071], ["M9", 8.040, 116.071], ["M9", 8.040, 117.071], ["M9", 8.040, 118.071], ["M9", 8.040, 119.071], ["M9", 8.040, 120.071], ["M9", 8.040, 121.071], ["M9", 8.040, 122.071], ["M9", 8.040, 123.071], ["M9", 8.040, 124.071], ["M9", 8.040, 125.071], ["M9", 8.040, 126.071], ["M9", 8.040, 127.071]]

# scan is stitched after placement; functional mode holds its enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# register port handshake, each level through two flops
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_ack", "u_reg_host.host_request"]
reason = "four-phase request and acknowledge levels between reg_clk and clk"

# resets taken by two plain flops, asserted and released at clock edges
[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1_n"]
modes = ["func"]
reason = "the register port reset, an outside pin"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_n"]
modes = ["func"]
reason = "the core reset, an outside pin"

# held words, loaded under the synchronized handshake
[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_read_data"]
to = ["u_reg_host.reg_rdata"]
reason = "read data is loaded in clk with the acknowledge and copied in reg_clk only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_host.command_address", "u_reg_host.command_write", "u_reg_host.command_write_data"]
reason = "the command is loaded in reg_clk with the request and held until the synchronized acknowledge falls; the core samples it only on the synchronized request"

# the project's own checks, each on one damaged input in a copy of the build

# scan_in[0] moved to the center of the south edge, away from slice 0
[[fault]]
name = "scan_pin_center"
build = "openroad -no_init -exit -threads 1 tests/faults/scan_pin_center.tcl"
command = "make check-top-floorplan TOP_OPENROAD='DESIGN=erodium_smu openroad -no_init -exit -threads 1'"
says = "not at slice 0"
needs = ["build/metal/erodium_smu/repair.odb"]
release = true

# reg_ack without its reset, unknown after both resets
# The design files are release 1.2.1's copy of the RTL, so the copy is made
# again from the patched rtl/.
[[fault]]
name = "reg_ack_reset"
patch = "tests/faults/reg_ack_reset.patch"
build = "make metal-source"
command = "make four-state"
says = "FAIL unknown reg_ack"
release = true

# the reset synchronizers with their asynchronous clear again, so a core
# reset rises between clk edges and can reach the request synchronizer late
[[fault]]
name = "reset_async_assert"
patch = "tests/faults/reset_async_assert.patch"
build = "make metal-source"
command = "make reset-race"
says = "with core_rst high since"
release = true

# the first net of the east_out[0] wrap at a hundred times its resistance in release 1.2.1's top SPEF
[[fault]]
name = "wrap_net_resistance"
build = "python3 tests/faults/wrap_net_resistance.py"
command = "make flat-timing"
says = "negative slack"
needs = ["build/eco/smu_slice/final.v", "build/eco/smu_slice/final.spef", "build/metal/erodium_smu/final.v", "build/metal/erodium_smu/final.spef"]
release = true

# the first VDD feed point moved 3 um in the list that the grid stage wrote
[[fault]]
name = "bump_moved"
build = "python3 tests/faults/bump_moved.py"
command = "make check-bumps"
says = "is not the one that the grid stage wrote"
needs = ["build/metal/erodium_smu/power_sources.toml"]
release = true

# the core clock's reference register renamed in the top's functional
# constraints of release 1.2.1's package, so that it matches nothing in the netlist
[[fault]]
name = "handoff_reference_renamed"
build = "python3 tests/faults/handoff_reference_renamed.py"
command = "make check-handoff-sdc"
says = "handoff-constraints: FAIL: constraints/erodium_smu_func.sdc"
needs = ["build/metal/handoff/MANIFEST.tsv", "build/metal/handoff/constraints/smu_slice_func.sdc", "build/metal/handoff/constraints/smu_slice_shift.sdc", "build/metal/handoff/constraints/erodium_smu_func.sdc", "build/metal/handoff/constraints/erodium_smu_shift.sdc", "build/metal/handoff/smu_slice/smu_slice.v", "build/metal/handoff/smu_slice/smu_slice_ss.lib", "build/metal/handoff/erodium_smu/erodium_smu.v", "build/metal/handoff/smu_slice/smu_slice_spares.tsv", "build/metal/handoff/erodium_smu/erodium_smu_spares.tsv"]
release = true

# the slice's functional constraints of release 1.2.1's package counting
# their budgets from a clocked spare flop of the slice's spare map
[[fault]]
name = "handoff_reference_spare"
build = "python3 tests/faults/handoff_reference_spare.py"
command = "make check-handoff-sdc"
says = "a pin of the spare cell"
needs = ["build/metal/handoff/MANIFEST.tsv", "build/metal/handoff/constraints/smu_slice_func.sdc", "build/metal/handoff/constraints/smu_slice_shift.sdc", "build/metal/handoff/constraints/erodium_smu_func.sdc", "build/metal/handoff/constraints/erodium_smu_shift.sdc", "build/metal/handoff/smu_slice/smu_slice.v", "build/metal/handoff/smu_slice/smu_slice_ss.lib", "build/metal/handoff/erodium_smu/erodium_smu.v", "build/metal/handoff/smu_slice/smu_slice_spares.tsv", "build/metal/handoff/erodium_smu/erodium_smu_spares.tsv"]
release = true
