include = ["signoff/erodium_smu_h128.limits.toml"]
design = "designs/erodium_smu_h128.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["h128/sim/fakeregfile_64x64.sv"]

# scan ports in functional mode, budgeted as the ingest and output ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.330]

# the hardened slice of the derivative
[[macro]]
name = "smu_slice"
lef = "build/h128/smu_slice/views/smu_slice.lef"
gds = "build/h128/smu_slice/views/smu_slice.gds"
lib = { slow = "build/h128/smu_slice/views/smu_slice_ss.lib", fast = "build/h128/smu_slice/views/smu_slice_ff.lib", typical = "build/h128/smu_slice/views/smu_slice_tt.lib" }

[[mode]]
name = "func"
sdc = ["constraints/erodium_smu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erodium_smu_shift.sdc"]

# the derivative's top, synthesised from its RTL and laid out anew
[files]
synth = "build/h128/erodium_smu/synth.v"
odb = "build/h128/erodium_smu/final.odb"
gds = "build/h128/erodium_smu/final.gds"

# Release 1.2.1's ports in release 1.2.1's order on each edge, on a shorter
# outline of the same width.
[frozen]
start = "build/metal/erodium_smu/final.odb"
keep = ["ports", "pin_order"]

# bumps every 30 um along each rail's M9 straps, four rows a rail, the
# power's from the straps' south end and the ground's from their north end,
# each fed along the 12 um of strap under its pad, as the top's power grid
# stage writes them (make top-pdn in the derivative's copy,
# power_sources.toml in its build folder)
[power]
sources.VDD = [["M9", 473.040, 1.071], ["M9", 473.040, 2.071], ["M9", 473.040, 3.071], ["M9", 473.040, 4.071], ["M9", 473.040, 5.071], ["M9", 473.040, 6.071], ["M9", 473.040, 7.071], ["M9", 473.040, 8.071], ["M9", 473.040, 9.071], ["M9", 473.040, 10.071], ["M9", 473.040, 11.071], ["M9", 473.040, 12.071], ["M9", 473.040, 13.071], ["M9", 473.040, 31.071], ["M9", 473.040, 32.071], ["M9", 473.040, 33.071], ["M9", 473.040, 34.071], ["M9", 473.040, 35.071], ["M9", 473.040, 36.071], ["M9", 473.040, 37.071], ["M9", 473.040, 38.071], ["M9", 473.040, 39.071], ["M9", 473.040, 40.071], ["M9", 473.040, 41.071], ["M9", 473.040, 42.071], ["M9", 473.040, 43.071], ["M9", 473.040, 61.071], ["M9", 473.040, 62.071], ["M9", 473.040, 63.071], ["M9", 473.040, 64.071], ["M9", 473.040, 65.071], ["M9", 473.040, 66.071], ["M9", 473.040, 67.071], ["M9", 473.040, 68.071], ["M9", 473.040, 69.071], ["M9", 473.040, 70.071], ["M9", 473.040, 71.071], ["M9", 473.040, 72.071], ["M9", 473.040, 73.071], ["M9", 473.040, 91.071], ["M9", 473.040, 92.071], ["M9", 473.040, 93.071], ["M9", 473.040, 94.071], ["M9", 473.040, 95.071], ["M9", 473.040, 96.071], ["M9", 473.040, 97.071], ["M9", 473.040, 98.071], ["M9", 473.040, 99.071], ["M9", 473.040, 100.071], ["M9", 473.040, 101.071], ["M9", 473.040, 102.071], ["M9", 473.040, 103.071], ["M9", 443.040, 1.071], ["M9", 443.040, 2.071], ["M9", 443.040, 3.071], ["M9", 443.040, 4.071], ["M9", 443.040, 5.071], ["M9", 443.040, 6.071], ["M9", 443.040, 7.071], ["M9", 443.040, 8.071], ["M9", 443.040, 9.071], ["M9", 443.040, 10.071], ["M9", 443.040, 11.071], ["M9", 443.040, 12.071], ["M9", 443.040, 13.071], ["M9", 443.040, 31.071], ["M9", 443.040, 32.071], ["M9", 443.040, 33.071], ["M9", 443.040, 34.071], ["M9", 443.040, 35.071], ["M9", 443.040, 36.071], ["M9", 443.040, 37.071], ["M9", 443.040, 38.071], ["M9", 443.040, 39.071], ["M9", 443.040, 40.071], ["M9", 443.040, 41.071], ["M9", 443.040, 42.071], ["M9", 443.040, 43.071], ["M9", 443.040, 61.071], ["M9", 443.040, 62.071], ["M9", 443.040, 63.071], ["M9", 443.040, 64.071], ["M9", 443.040, 65.071], ["M9", 443.040, 66.071], ["M9", 443.040, 67.071], ["M9", 443.040, 68.071], ["M9", 443.040, 69.071], ["M9", 443.040, 70.071], ["M9", 443.040, 71.071], ["M9", 443.040, 72.071], ["M9", 443.040, 73.071], ["M9", 443.040, 91.071], ["M9", 443.040, 92.071], ["M9", 443.040, 93.071], ["M9", 443.040, 94.071], ["M9", 443.040, 95.071], ["M9", 443.040, 96.071], ["M9", 443.040, 97.071], ["M9", 443.040, 98.071], ["M9", 443.040, 99.071], ["M9", 443.040, 100.071], ["M9", 443.040, 101.071], ["M9", 443.040, 102.071], ["M9", 443.040, 103.071], ["M9", 413.040, 1.071], ["M9", 413.040, 2.071], ["M9", 413.040, 3.071], ["M9", 413.040, 4.071], ["M9", 413.040, 5.071], ["M9", 413.040, 6.071], ["M9", 413.040, 7.071], ["M9", 413.040, 8.071], ["M9", 413.040, 9.071], ["M9", 413.040, 10.071], ["M9", 413.040, 11.071], ["M9", 413.040, 12.071], ["M9", 413.040, 13.071], ["M9", 413.040, 31.071], ["M9", 413.040, 32.071], ["M9", 413.040, 33.071], ["M9", 413.040, 34.071], ["M9", 413.040, 35.071], ["M9", 413.040, 36.071], ["M9", 413.040, 37.071], ["M9", 413.040, 38.071], ["M9", 413.040, 39.071], ["M9", 413.040, 40.071], ["M9", 413.040, 41.071], ["M9", 413.040, 42.071], ["M9", 413.040, 43.071], ["M9", 413.040, 61.071], ["M9", 413.040, 62.071], ["M9", 413.040, 63.071], ["M9", 413.040, 64.071], ["M9", 413.040, 65.071], ["M9", 413.040, 66.071], ["M9", 413.040, 67.071], ["M9", 413.040, 68.071], ["M9", 413.040, 69.071], ["M9", 413.040, 70.071], ["M9", 413.040, 71.071], ["M9", 413.040, 72.071], ["M9", 413.040, 73.071], ["M9", 413.040, 91.071], ["M9", 413.040, 92.071], ["M9", 413.040, 93.071], ["M9", 413.040, 94.071], ["M9", 413.040, 95.071], ["M9", 413.040, 96.071], ["M9", 413.040, 97.071], ["M9", 413.040, 98.071], ["M9", 413.040, 99.071], ["M9", 413.040, 100.071], ["M9", 413.040, 101.071], ["M9", 413.040, 102.071], ["M9", 413.040, 103.071], ["M9", 383.040, 1.071], ["M9", 383.040, 2.071], ["M9", 383.040, 3.071], ["M9", 383.040, 4.071], ["M9", 383.040, 5.071], ["M9", 383.040, 6.071], ["M9", 383.040, 7.071], ["M9", 383.040, 8.071], ["M9", 383.040, 9.071], ["M9", 383.040, 10.071], ["M9", 383.040, 11.071], ["M9", 383.040, 12.071], ["M9", 383.040, 13.071], ["M9", 383.040, 31.071], ["M9", 383.040, 32.071], ["M9", 383.040, 33.071], ["M9", 383.040, 34.071], ["M9", 383.040, 35.071], ["M9", 383.040, 36.071], ["M9", 383.040, 37.071], ["M9", 383.040, 38.071], ["M9", 383.040, 39.071], ["M9", 383.040, 40.071], ["M9", 383.040, 41.071], ["M9", 383.040, 42.071], ["M9", 383.040, 43.071], ["M9", 383.040, 61.071], ["M9", 383.040, 62.071], ["M9", 383.040, 63.071], ["M9", 383.040, 64.071], ["M9", 383.040, 65.071], ["M9", 383.040, 66.071], ["M9", 383.040, 67.071], ["M9", 383.040, 68.071], ["M9", 383.040, 69.071], ["M9", 383.040, 70.071], ["M9", 383.040, 71.071], ["M9", 383.040, 72.071], ["M9", 383.040, 73.071], ["M9", 383.040, 91.071], ["M9", 383.040, 92.071], ["M9", 383.040, 93.071], ["M9", 383.040, 94.071], ["M9", 383.040, 95.071], ["M9", 383.040, 96.071], ["M9", 383.040, 97.071], ["M9", 383.040, 98.071], ["M9", 383.040, 99.071], ["M9", 383.040, 100.071], ["M9", 383.040, 101.071], ["M9", 383.040, 102.071], ["M9", 383.040, 103.071], ["M9", 353.040, 1.071], ["M9", 353.040, 2.071], ["M9", 353.040, 3.071], ["M9", 353.040, 4.071], ["M9", 353.040, 5.071], ["M9", 353.040, 6.071], ["M9", 353.040, 7.071], ["M9", 353.040, 8.071], ["M9", 353.040, 9.071], ["M9", 353.040, 10.071], ["M9", 353.040, 11.071], ["M9", 353.040, 12.071], ["M9", 353.040, 13.071], ["M9", 353.040, 31.071], ["M9", 353.040, 32.071], ["M9", 353.040, 33.071], ["M9", 353.040, 34.071], ["M9", 353.040, 35.071], ["M9", 353.040, 36.071], ["M9", 353.040, 37.071], ["M9", 353.040, 38.071], ["M9", 353.040, 39.071], ["M9", 353.040, 40.071], ["M9", 353.040, 41.071], ["M9", 353.040, 42.071], ["M9", 353.040, 43.071], ["M9", 353.040, 61.071], ["M9", 353.040, 62.071], ["M9", 353.040, 63.071], ["M9", 353.040, 64.071], ["M9", 353.040, 65.071], ["M9", 353.040, 66.071], ["M9", 353.040, 67.071], ["M9", 353.040, 68.071], ["M9", 353.040, 69.071], ["M9", 353.040, 70.071], ["M9", 353.040, 71.071], ["M9", 353.040, 72.071], ["M9", 353.040, 73.071], ["M9", 353.040, 91.071], ["M9", 353.040, 92.071], ["M9", 353.040, 93.071], ["M9", 353.040, 94.071], ["M9", 353.040, 95.071], ["M9", 353.040, 96.071], ["M9", 353.040, 97.071], ["M9", 353.040, 98.071], ["M9", 353.040, 99.071], ["M9", 353.040, 100.071], ["M9", 353.040, 101.071], ["M9", 353.040, 102.071], ["M9", 353.040, 103.071], ["M9", 323.040, 1.071], ["M9", 323.040, 2.071], ["M9", 323.040, 3.071], ["M9", 323.040, 4.071], ["M9", 323.040, 5.071], ["M9", 323.040, 6.071], ["M9", 323.040, 7.071], ["M9", 323.040, 8.071], ["M9", 323.040, 9.071], ["M9", 323.040, 10.071], ["M9", 323.040, 11.071], ["M9", 323.040, 12.071], ["M9", 323.040, 13.071], ["M9", 323.040, 31.071], ["M9", 323.040, 32.071], ["M9", 323.040, 33.071], ["M9", 323.040, 34.071], ["M9", 323.040, 35.071], ["M9", 323.040, 36.071], ["M9", 323.040, 37.071], ["M9", 323.040, 38.071], ["M9", 323.040, 39.071], ["M9", 323.040, 40.071], ["M9", 323.040, 41.071], ["M9", 323.040, 42.071], ["M9", 323.040, 43.071], ["M9", 323.040, 61.071], ["M9", 323.040, 62.071], ["M9", 323.040, 63.071], ["M9", 323.040, 64.071], ["M9", 323.040, 65.071], ["M9", 323.040, 66.071], ["M9", 323.040, 67.071], ["M9", 323.040, 68.071], ["M9", 323.040, 69.071], ["M9", 323.040, 70.071], ["M9", 323.040, 71.071], ["M9", 323.040, 72.071], ["M9", 323.040, 73.071], ["M9", 323.040, 91.071], ["M9", 323.040, 92.071], ["M9", 323.040, 93.071], ["M9", 323.040, 94.071], ["M9", 323.040, 95.071], ["M9", 323.040, 96.071], ["M9", 323.040, 97.071], ["M9", 323.040, 98.071], ["M9", 323.040, 99.071], ["M9", 323.040, 100.071], ["M9", 323.040, 101.071], ["M9", 323.040, 102.071], ["M9", 323.040, 103.071], ["M9", 293.040, 1.071], ["M9", 293.040, 2.071], ["M9", 293.040, 3.071], ["M9", 293.040, 4.071], ["M9", 293.040, 5.071], ["M9", 293.040, 6.071], ["M9", 293.040, 7.071], ["M9", 293.040, 8.071], ["M9", 293.040, 9.071], ["M9", 293.040, 10.071], ["M9", 293.040, 11.071], ["M9", 293.040, 12.071], ["M9", 293.040, 13.071], ["M9", 293.040, 31.071], ["M9", 293.040, 32.071], ["M9", 293.040, 33.071], ["M9", 293.040, 34.071], ["M9", 293.040, 35.071], ["M9", 293.040, 36.071], ["M9", 293.040, 37.071], ["M9", 293.040, 38.071], ["M9", 293.040, 39.071], ["M9", 293.040, 40.071], ["M9", 293.040, 41.071], ["M9", 293.040, 42.071], ["M9", 293.040, 43.071], ["M9", 293.040, 61.071], ["M9", 293.040, 62.071], ["M9", 293.040, 63.071], ["M9", 293.040, 64.071], ["M9", 293.040, 65.071], ["M9", 293.040, 66.071], ["M9", 293.040, 67.071], ["M9", 293.040, 68.071], ["M9", 293.040, 69.071], ["M9", 293.040, 70.071], ["M9", 293.040, 71.071], ["M9", 293.040, 72.071], ["M9", 293.040, 73.071], ["M9", 293.040, 91.071], ["M9", 293.040, 92.071], ["M9", 293.040, 93.071], ["M9", 293.040, 94.071], ["M9", 293.040, 95.071], ["M9", 293.040, 96.071], ["M9", 293.040, 97.071], ["M9", 293.040, 98.071], ["M9", 293.040, 99.071], ["M9", 293.040, 100.071], ["M9", 293.040, 101.071], ["M9", 293.040, 102.071], ["M9", 293.040, 103.071], ["M9", 263.040, 1.071], ["M9", 263.040, 2.071], ["M9", 263.040, 3.071], ["M9", 263.040, 4.071], ["M9", 263.040, 5.071], ["M9", 263.040, 6.071], ["M9", 263.040, 7.071], ["M9", 263.040, 8.071], ["M9", 263.040, 9.071], ["M9", 263.040, 10.071], ["M9", 263.040, 11.071], ["M9", 263.040, 12.071], ["M9", 263.040, 13.071], ["M9", 263.040, 31.071], ["M9", 263.040, 32.071], ["M9", 263.040, 33.071], ["M9", 263.040, 34.071], ["M9", 263.040, 35.071], ["M9", 263.040, 36.071], ["M9", 263.040, 37.071], ["M9", 263.040, 38.071], ["M9", 263.040, 39.071], ["M9", 263.040, 40.071], ["M9", 263.040, 41.071], ["M9", 263.040, 42.071], ["M9", 263.040, 43.071], ["M9", 263.040, 61.071], ["M9", 263.040, 62.071], ["M9", 263.040, 63.071], ["M9", 263.040, 64.071], ["M9", 263.040, 65.071], ["M9", 263.040, 66.071], ["M9", 263.040, 67.071], ["M9", 263.040, 68.071], ["M9", 263.040, 69.071], ["M9", 263.040, 70.071], ["M9", 263.040, 71.071], ["M9", 263.040, 72.071], ["M9", 263.040, 73.071], ["M9", 263.040, 91.071], ["M9", 263.040, 92.071], ["M9", 263.040, 93.071], ["M9", 263.040, 94.071], ["M9", 263.040, 95.071], ["M9", 263.040, 96.071], ["M9", 263.040, 97.071], ["M9", 263.040, 98.071], ["M9", 263.040, 99.071], ["M9", 263.040, 100.071], ["M9", 263.040, 101.071], ["M9", 263.040, 102.071], ["M9", 263.040, 103.071], ["M9", 233.040, 1.071], ["M9", 233.040, 2.071], ["M9", 233.040, 3.071], ["M9", 233.040, 4.071], ["M9", 233.040, 5.071], ["M9", 233.040, 6.071], ["M9", 233.040, 7.071], ["M9", 233.040, 8.071], ["M9", 233.040, 9.071], ["M9", 233.040, 10.071], ["M9", 233.040, 11.071], ["M9", 233.040, 12.071], ["M9", 233.040, 13.071], ["M9", 233.040, 31.071], ["M9", 233.040, 32.071], ["M9", 233.040, 33.071], ["M9", 233.040, 34.071], ["M9", 233.040, 35.071], ["M9", 233.040, 36.071], ["M9", 233.040, 37.071], ["M9", 233.040, 38.071], ["M9", 233.040, 39.071], ["M9", 233.040, 40.071], ["M9", 233.040, 41.071], ["M9", 233.040, 42.071], ["M9", 233.040, 43.071], ["M9", 233.040, 61.071], ["M9", 233.040, 62.071], ["M9", 233.040, 63.071], ["M9", 233.040, 64.071], ["M9", 233.040, 65.071], ["M9", 233.040, 66.071], ["M9", 233.040, 67.071], ["M9", 233.040, 68.071], ["M9", 233.040, 69.071], ["M9", 233.040, 70.071], ["M9", 233.040, 71.071], ["M9", 233.040, 72.071], ["M9", 233.040, 73.071], ["M9", 233.040, 91.071], ["M9", 233.040, 92.071], ["M9", 233.040, 93.071], ["M9", 233.040, 94.071], ["M9", 233.040, 95.071], ["M9", 233.040, 96.071], ["M9", 233.040, 97.071], ["M9", 233.040, 98.071], ["M9", 233.040, 99.071], ["M9", 233.040, 100.071], ["M9", 233.040, 101.071], ["M9", 233.040, 102.071], ["M9", 233.040, 103.071], ["M9", 203.040, 1.071], ["M9", 203.040, 2.071], ["M9", 203.040, 3.071], ["M9", 203.040, 4.071], ["M9", 203.040, 5.071], ["M9", 203.040, 6.071], ["M9", 203.040, 7.071], ["M9", 203.040, 8.071], ["M9", 203.040, 9.071], ["M9", 203.040, 10.071], ["M9", 203.040, 11.071], ["M9", 203.040, 12.071], ["M9", 203.040, 13.071], ["M9", 203.040, 31.071], ["M9", 203.040, 32.071], ["M9", 203.040, 33.071], ["M9", 203.040, 34.071], ["M9", 203.040, 35.071], ["M9", 203.040, 36.071], ["M9", 203.040, 37.071], ["M9", 203.040, 38.071], ["M9", 203.040, 39.071], ["M9", 203.040, 40.071], ["M9", 203.040, 41.071], ["M9", 203.040, 42.071], ["M9", 203.040, 43.071], ["M9", 203.040, 61.071], ["M9", 203.040, 62.071], ["M9", 203.040, 63.071], ["M9", 203.040, 64.071], ["M9", 203.040, 65.071], ["M9", 203.040, 66.071], ["M9", 203.040, 67.071], ["M9", 203.040, 68.071], ["M9", 203.040, 69.071], ["M9", 203.040, 70.071], ["M9", 203.040, 71.071], ["M9", 203.040, 72.071], ["M9", 203.040, 73.071], ["M9", 203.040, 91.071], ["M9", 203.040, 92.071], ["M9", 203.040, 93.071], ["M9", 203.040, 94.071], ["M9", 203.040, 95.071], ["M9", 203.040, 96.071], ["M9", 203.040, 97.071], ["M9", 203.040, 98.071], ["M9", 203.040, 99.071], ["M9", 203.040, 100.071], ["M9", 203.040, 101.071], ["M9", 203.040, 102.071], ["M9", 203.040, 103.071], ["M9", 173.040, 1.071], ["M9", 173.040, 2.071], ["M9", 173.040, 3.071], ["M9", 173.040, 4.071], ["M9", 173.040, 5.071], ["M9", 173.040, 6.071], ["M9", 173.040, 7.071], ["M9", 173.040, 8.071], ["M9", 173.040, 9.071], ["M9", 173.040, 10.071], ["M9", 173.040, 11.071], ["M9", 173.040, 12.071], ["M9", 173.040, 13.071], ["M9", 173.040, 31.071], ["M9", 173.040, 32.071], ["M9", 173.040, 33.071], ["M9", 173.040, 34.071], ["M9", 173.040, 35.071], ["M9", 173.040, 36.071], ["M9", 173.040, 37.071], ["M9", 173.040, 38.071], ["M9", 173.040, 39.071], ["M9", 173.040, 40.071], ["M9", 173.040, 41.071], ["M9", 173.040, 42.071], ["M9", 173.040, 43.071], ["M9", 173.040, 61.071], ["M9", 173.040, 62.071], ["M9", 173.040, 63.071], ["M9", 173.040, 64.071], ["M9", 173.040, 65.071], ["M9", 173.040, 66.071], ["M9", 173.040, 67.071], ["M9", 173.040, 68.071], ["M9", 173.040, 69.071], ["M9", 173.040, 70.071], ["M9", 173.040, 71.071], ["M9", 173.040, 72.071], ["M9", 173.040, 73.071], ["M9", 173.040, 91.071], ["M9", 173.040, 92.071], ["M9", 173.040, 93.071], ["M9", 173.040, 94.071], ["M9", 173.040, 95.071], ["M9", 173.040, 96.071], ["M9", 173.040, 97.071], ["M9", 173.040, 98.071], ["M9", 173.040, 99.071], ["M9", 173.040, 100.071], ["M9", 173.040, 101.071], ["M9", 173.040, 102.071], ["M9", 173.040, 103.071], ["M9", 143.040, 1.071], ["M9", 143.040, 2.071], ["M9", 143.040, 3.071], ["M9", 143.040, 4.071], ["M9", 143.040, 5.071], ["M9", 143.040, 6.071], ["M9", 143.040, 7.071], ["M9", 143.040, 8.071], ["M9", 143.040, 9.071], ["M9", 143.040, 10.071], ["M9", 143.040, 11.071], ["M9", 143.040, 12.071], ["M9", 143.040, 13.071], ["M9", 143.040, 31.071], ["M9", 143.040, 32.071], ["M9", 143.040, 33.071], ["M9", 143.040, 34.071], ["M9", 143.040, 35.071], ["M9", 143.040, 36.071], ["M9", 143.040, 37.071], ["M9", 143.040, 38.071], ["M9", 143.040, 39.071], ["M9", 143.040, 40.071], ["M9", 143.040, 41.071], ["M9", 143.040, 42.071], ["M9", 143.040, 43.071], ["M9", 143.040, 61.071], ["M9", 143.040, 62.071], ["M9", 143.040, 63.071], ["M9", 143.040, 64.071], ["M9", 143.040, 65.071], ["M9", 143.040, 66.071], ["M9", 143.040, 67.071], ["M9", 143.040, 68.071], ["M9", 143.040, 69.071], ["M9", 143.040, 70.071], ["M9", 143.040, 71.071], ["M9", 143.040, 72.071], ["M9", 143.040, 73.071], ["M9", 143.040, 91.071], ["M9", 143.040, 92.071], ["M9", 143.040, 93.071], ["M9", 143.040, 94.071], ["M9", 143.040, 95.071], ["M9", 143.040, 96.071], ["M9", 143.040, 97.071], ["M9", 143.040, 98.071], ["M9", 143.040, 99.071], ["M9", 143.040, 100.071], ["M9", 143.040, 101.071], ["M9", 143.040, 102.071], ["M9", 143.040, 103.071], ["M9", 113.040, 1.071], ["M9", 113.040, 2.071], ["M9", 113.040, 3.071], ["M9", 113.040, 4.071], ["M9", 113.040, 5.071], ["M9", 113.040, 6.071], ["M9", 113.040, 7.071], ["M9", 113.040, 8.071], ["M9", 113.040, 9.071], ["M9", 113.040, 10.071], ["M9", 113.040, 11.071], ["M9", 113.040, 12.071], ["M9", 113.040, 13.071], ["M9", 113.040, 31.071], ["M9", 113.040, 32.071], ["M9", 113.040, 33.071], ["M9", 113.040, 34.071], ["M9", 113.040, 35.071], ["M9", 113.040, 36.071], ["M9", 113.040, 37.071], ["M9", 113.040, 38.071], ["M9", 113.040, 39.071], ["M9", 113.040, 40.071], ["M9", 113.040, 41.071], ["M9", 113.040, 42.071], ["M9", 113.040, 43.071], ["M9", 113.040, 61.071], ["M9", 113.040, 62.071], ["M9", 113.040, 63.071], ["M9", 113.040, 64.071], ["M9", 113.040, 65.071], ["M9", 113.040, 66.071], ["M9", 113.040, 67.071], ["M9", 113.040, 68.071], ["M9", 113.040, 69.071], ["M9", 113.040, 70.071], ["M9", 113.040, 71.071], ["M9", 113.040, 72.071], ["M9", 113.040, 73.071], ["M9", 113.040, 91.071], ["M9", 113.040, 92.071], ["M9", 113.040, 93.071], ["M9", 113.040, 94.071], ["M9", 113.040, 95.071], ["M9", 113.040, 96.071], ["M9", 113.040, 97.071], ["M9", 113.040, 98.071], ["M9", 113.040, 99.071], ["M9", 113.040, 100.071], ["M9", 113.040, 101.071], ["M9", 113.040, 102.071], ["M9", 113.040, 103.071], ["M9", 83.040, 1.071], ["M9", 83.040, 2.071], ["M9", 83.040, 3.071], ["M9", 83.040, 4.071], ["M9", 83.040, 5.071], ["M9", 83.040, 6.071], ["M9", 83.040, 7.071], ["M9", 83.040, 8.071], ["M9", 83.040, 9.071], ["M9", 83.040, 10.071], ["M9", 83.040, 11.071], ["M9", 83.040, 12.071], ["M9", 83.040, 13.071], ["M9", 83.040, 31.071], ["M9", 83.040, 32.071], ["M9", 83.040, 33.071], ["M9", 83.040, 34.071], ["M9", 83.040, 35.071], ["M9", 83.040, 36.071], ["M9", 83.040, 37.071], ["M9", 83.040, 38.071], ["M9", 83.040, 39.071], ["M9", 83.040, 40.071], ["M9", 83.040, 41.071], ["M9", 83.040, 42.071], ["M9", 83.040, 43.071], ["M9", 83.040, 61.071], ["M9", 83.040, 62.071], ["M9", 83.040, 63.071], ["M9", 83.040, 64.071], ["M9", 83.040, 65.071], ["M9", 83.040, 66.071], ["M9", 83.040, 67.071], ["M9", 83.040, 68.071], ["M9", 83.040, 69.071], ["M9", 83.040, 70.071], ["M9", 83.040, 71.071], ["M9", 83.040, 72.071], ["M9", 83.040, 73.071], ["M9", 83.040, 91.071], ["M9", 83.040, 92.071], ["M9", 83.040, 93.071], ["M9", 83.040, 94.071], ["M9", 83.040, 95.071], ["M9", 83.040, 96.071], ["M9", 83.040, 97.071], ["M9", 83.040, 98.071], ["M9", 83.040, 99.071], ["M9", 83.040, 100.071], ["M9", 83.040, 101.071], ["M9", 83.040, 102.071], ["M9", 83.040, 103.071], ["M9", 53.040, 1.071], ["M9", 53.040, 2.071], ["M9", 53.040, 3.071], ["M9", 53.040, 4.071], ["M9", 53.040, 5.071], ["M9", 53.040, 6.071], ["M9", 53.040, 7.071], ["M9", 53.040, 8.071], ["M9", 53.040, 9.071], ["M9", 53.040, 10.071], ["M9", 53.040, 11.071], ["M9", 53.040, 12.071], ["M9", 53.040, 13.071], ["M9", 53.040, 31.071], ["M9", 53.040, 32.071], ["M9", 53.040, 33.071], ["M9", 53.040, 34.071], ["M9", 53.040, 35.071], ["M9", 53.040, 36.071], ["M9", 53.040, 37.071], ["M9", 53.040, 38.071], ["M9", 53.040, 39.071], ["M9", 53.040, 40.071], ["M9", 53.040, 41.071], ["M9", 53.040, 42.071], ["M9", 53.040, 43.071], ["M9", 53.040, 61.071], ["M9", 53.040, 62.071], ["M9", 53.040, 63.071], ["M9", 53.040, 64.071], ["M9", 53.040, 65.071], ["M9", 53.040, 66.071], ["M9", 53.040, 67.071], ["M9", 53.040, 68.071], ["M9", 53.040, 69.071], ["M9", 53.040, 70.071], ["M9", 53.040, 71.071], ["M9", 53.040, 72.071], ["M9", 53.040, 73.071], ["M9", 53.040, 91.071], ["M9", 53.040, 92.071], ["M9", 53.040, 93.071], ["M9", 53.040, 94.071], ["M9", 53.040, 95.071], ["M9", 53.040, 96.071], ["M9", 53.040, 97.071], ["M9", 53.040, 98.071], ["M9", 53.040, 99.071], ["M9", 53.040, 100.071], ["M9", 53.040, 101.071], ["M9", 53.040, 102.071], ["M9", 53.040, 103.071], ["M9", 23.040, 1.071], ["M9", 23.040, 2.071], ["M9", 23.040, 3.071], ["M9", 23.040, 4.071], ["M9", 23.040, 5.071], ["M9", 23.040, 6.071], ["M9", 23.040, 7.071], ["M9", 23.040, 8.071], ["M9", 23.040, 9.071], ["M9", 23.040, 10.071], ["M9", 23.040, 11.071], ["M9", 23.040, 12.071], ["M9", 23.040, 13.071], ["M9", 23.040, 31.071], ["M9", 23.040, 32.071], ["M9", 23.040, 33.071], ["M9", 23.040, 34.071], ["M9", 23.040, 35.071], ["M9", 23.040, 36.071], ["M9", 23.040, 37.071], ["M9", 23.040, 38.071], ["M9", 23.040, 39.071], ["M9", 23.040, 40.071], ["M9", 23.040, 41.071], ["M9", 23.040, 42.071], ["M9", 23.040, 43.071], ["M9", 23.040, 61.071], ["M9", 23.040, 62.071], ["M9", 23.040, 63.071], ["M9", 23.040, 64.071], ["M9", 23.040, 65.071], ["M9", 23.040, 66.071], ["M9", 23.040, 67.071], ["M9", 23.040, 68.071], ["M9", 23.040, 69.071], ["M9", 23.040, 70.071], ["M9", 23.040, 71.071], ["M9", 23.040, 72.071], ["M9", 23.040, 73.071], ["M9", 23.040, 91.071], ["M9", 23.040, 92.071], ["M9", 23.040, 93.071], ["M9", 23.040, 94.071], ["M9", 23.040, 95.071], ["M9", 23.040, 96.071], ["M9", 23.040, 97.071], ["M9", 23.040, 98.071], ["M9", 23.040, 99.071], ["M9", 23.040, 100.071], ["M9", 23.040, 101.071], ["M9", 23.040, 102.071], ["M9", 23.040, 103.071]]
sources.VSS = [["M9", 458.040, 13.839], ["M9", 458.040, 14.839], ["M9", 458.040, 15.839], ["M9", 458.040, 16.839], ["M9", 458.040, 17.839], ["M9", 458.040, 18.839], ["M9", 458.040, 19.839], ["M9", 458.040, 20.839], ["M9", 458.040, 21.839], ["M9", 458.040, 22.839], ["M9", 458.040, 23.839], ["M9", 458.040, 24.839], ["M9", 458.040, 25.839], ["M9", 458.040, 43.839], ["M9", 458.040, 44.839], ["M9", 458.040, 45.839], ["M9", 458.040, 46.839], ["M9", 458.040, 47.839], ["M9", 458.040, 48.839], ["M9", 458.040, 49.839], ["M9", 458.040, 50.839], ["M9", 458.040, 51.839], ["M9", 458.040, 52.839], ["M9", 458.040, 53.839], ["M9", 458.040, 54.839], ["M9", 458.040, 55.839], ["M9", 458.040, 73.839], ["M9", 458.040, 74.839], ["M9", 458.040, 75.839], ["M9", 458.040, 76.839], ["M9", 458.040, 77.839], ["M9", 458.040, 78.839], ["M9", 458.040, 79.839], ["M9", 458.040, 80.839], ["M9", 458.040, 81.839], ["M9", 458.040, 82.839], ["M9", 458.040, 83.839], ["M9", 458.040, 84.839], ["M9", 458.040, 85.839], ["M9", 458.040, 103.839], ["M9", 458.040, 104.839], ["M9", 458.040, 105.839], ["M9", 458.040, 106.839], ["M9", 458.040, 107.839], ["M9", 458.040, 108.839], ["M9", 458.040, 109.839], ["M9", 458.040, 110.839], ["M9", 458.040, 111.839], ["M9", 458.040, 112.839], ["M9", 458.040, 113.839], ["M9", 458.040, 114.839], ["M9", 458.040, 115.839], ["M9", 428.040, 13.839], ["M9", 428.040, 14.839], ["M9", 428.040, 15.839], ["M9", 428.040, 16.839], ["M9", 428.040, 17.839], ["M9", 428.040, 18.839], ["M9", 428.040, 19.839], ["M9", 428.040, 20.839], ["M9", 428.040, 21.839], ["M9", 428.040, 22.839], ["M9", 428.040, 23.839], ["M9", 428.040, 24.839], ["M9", 428.040, 25.839], ["M9", 428.040, 43.839], ["M9", 428.040, 44.839], ["M9", 428.040, 45.839], ["M9", 428.040, 46.839], ["M9", 428.040, 47.839], ["M9", 428.040, 48.839], ["M9", 428.040, 49.839], ["M9", 428.040, 50.839], ["M9", 428.040, 51.839], ["M9", 428.040, 52.839], ["M9", 428.040, 53.839], ["M9", 428.040, 54.839], ["M9", 428.040, 55.839], ["M9", 428.040, 73.839], ["M9", 428.040, 74.839], ["M9", 428.040, 75.839], ["M9", 428.040, 76.839], ["M9", 428.040, 77.839], ["M9", 428.040, 78.839], ["M9", 428.040, 79.839], ["M9", 428.040, 80.839], ["M9", 428.040, 81.839], ["M9", 428.040, 82.839], ["M9", 428.040, 83.839], ["M9", 428.040, 84.839], ["M9", 428.040, 85.839], ["M9", 428.040, 103.839], ["M9", 428.040, 104.839], ["M9", 428.040, 105.839], ["M9", 428.040, 106.839], ["M9", 428.040, 107.839], ["M9", 428.040, 108.839], ["M9", 428.040, 109.839], ["M9", 428.040, 110.839], ["M9", 428.040, 111.839], ["M9", 428.040, 112.839], ["M9", 428.040, 113.839], ["M9", 428.040, 114.839], ["M9", 428.040, 115.839], ["M9", 398.040, 13.839], ["M9", 398.040, 14.839], ["M9", 398.040, 15.839], ["M9", 398.040, 16.839], ["M9", 398.040, 17.839], ["M9", 398.040, 18.839], ["M9", 398.040, 19.839], ["M9", 398.040, 20.839], ["M9", 398.040, 21.839], ["M9", 398.040, 22.839], ["M9", 398.040, 23.839], ["M9", 398.040, 24.839], ["M9", 398.040, 25.839], ["M9", 398.040, 43.839], ["M9", 398.040, 44.839], ["M9", 398.040, 45.839], ["M9", 398.040, 46.839], ["M9", 398.040, 47.839], ["M9", 398.040, 48.839], ["M9", 398.040, 49.839], ["M9", 398.040, 50.839], ["M9", 398.040, 51.839], ["M9", 398.040, 52.839], ["M9", 398.040, 53.839], ["M9", 398.040, 54.839], ["M9", 398.040, 55.839], ["M9", 398.040, 73.839], ["M9", 398.040, 74.839], ["M9", 398.040, 75.839], ["M9", 398.040, 76.839], ["M9", 398.040, 77.839], ["M9", 398.040, 78.839], ["M9", 398.040, 79.839], ["M9", 398.040, 80.839], ["M9", 398.040, 81.839], ["M9", 398.040, 82.839], ["M9", 398.040, 83.839], ["M9", 398.040, 84.839], ["M9", 398.040, 85.839], ["M9", 398.040, 103.839], ["M9", 398.040, 104.839], ["M9", 398.040, 105.839], ["M9", 398.040, 106.839], ["M9", 398.040, 107.839], ["M9", 398.040, 108.839], ["M9", 398.040, 109.839], ["M9", 398.040, 110.839], ["M9", 398.040, 111.839], ["M9", 398.040, 112.839], ["M9", 398.040, 113.839], ["M9", 398.040, 114.839], ["M9", 398.040, 115.839], ["M9", 368.040, 13.839], ["M9", 368.040, 14.839], ["M9", 368.040, 15.839], ["M9", 368.040, 16.839], ["M9", 368.040, 17.839], ["M9", 368.040, 18.839], ["M9", 368.040, 19.839], ["M9", 368.040, 20.839], ["M9", 368.040, 21.839], ["M9", 368.040, 22.839], ["M9", 368.040, 23.839], ["M9", 368.040, 24.839], ["M9", 368.040, 25.839], ["M9", 368.040, 43.839], ["M9", 368.040, 44.839], ["M9", 368.040, 45.839], ["M9", 368.040, 46.839], ["M9", 368.040, 47.839], ["M9", 368.040, 48.839], ["M9", 368.040, 49.839], ["M9", 368.040, 50.839], ["M9", 368.040, 51.839], ["M9", 368.040, 52.839], ["M9", 368.040, 53.839], ["M9", 368.040, 54.839], ["M9", 368.040, 55.839], ["M9", 368.040, 73.839], ["M9", 368.040, 74.839], ["M9", 368.040, 75.839], ["M9", 368.040, 76.839], ["M9", 368.040, 77.839], ["M9", 368.040, 78.839], ["M9", 368.040, 79.839], ["M9", 368.040, 80.839], ["M9", 368.040, 81.839], ["M9", 368.040, 82.839], ["M9", 368.040, 83.839], ["M9", 368.040, 84.839], ["M9", 368.040, 85.839], ["M9", 368.040, 103.839], ["M9", 368.040, 104.839], ["M9", 368.040, 105.839], ["M9", 368.040, 106.839], ["M9", 368.040, 107.839], ["M9", 368.040, 108.839], ["M9", 368.040, 109.839], ["M9", 368.040, 110.839], ["M9", 368.040, 111.839], ["M9", 368.040, 112.839], ["M9", 368.040, 113.839], ["M9", 368.040, 114.839], ["M9", 368.040, 115.839], ["M9", 338.040, 13.839], ["M9", 338.040, 14.839], ["M9", 338.040, 15.839], ["M9", 338.040, 16.839], ["M9", 338.040, 17.839], ["M9", 338.040, 18.839], ["M9", 338.040, 19.839], ["M9", 338.040, 20.839], ["M9", 338.040, 21.839], ["M9", 338.040, 22.839], ["M9", 338.040, 23.839], ["M9", 338.040, 24.839], ["M9", 338.040, 25.839], ["M9", 338.040, 43.839], ["M9", 338.040, 44.839], ["M9", 338.040, 45.839], ["M9", 338.040, 46.839], ["M9", 338.040, 47.839], ["M9", 338.040, 48.839], ["M9", 338.040, 49.839], ["M9", 338.040, 50.839], ["M9", 338.040, 51.839], ["M9", 338.040, 52.839], ["M9", 338.040, 53.839], ["M9", 338.040, 54.839], ["M9", 338.040, 55.839], ["M9", 338.040, 73.839], ["M9", 338.040, 74.839], ["M9", 338.040, 75.839], ["M9", 338.040, 76.839], ["M9", 338.040, 77.839], ["M9", 338.040, 78.839], ["M9", 338.040, 79.839], ["M9", 338.040, 80.839], ["M9", 338.040, 81.839], ["M9", 338.040, 82.839], ["M9", 338.040, 83.839], ["M9", 338.040, 84.839], ["M9", 338.040, 85.839], ["M9", 338.040, 103.839], ["M9", 338.040, 104.839], ["M9", 338.040, 105.839], ["M9", 338.040, 106.839], ["M9", 338.040, 107.839], ["M9", 338.040, 108.839], ["M9", 338.040, 109.839], ["M9", 338.040, 110.839], ["M9", 338.040, 111.839], ["M9", 338.040, 112.839], ["M9", 338.040, 113.839], ["M9", 338.040, 114.839], ["M9", 338.040, 115.839], ["M9", 308.040, 13.839], ["M9", 308.040, 14.839], ["M9", 308.040, 15.839], ["M9", 308.040, 16.839], ["M9", 308.040, 17.839], ["M9", 308.040, 18.839], ["M9", 308.040, 19.839], ["M9", 308.040, 20.839], ["M9", 308.040, 21.839], ["M9", 308.040, 22.839], ["M9", 308.040, 23.839], ["M9", 308.040, 24.839], ["M9", 308.040, 25.839], ["M9", 308.040, 43.839], ["M9", 308.040, 44.839], ["M9", 308.040, 45.839], ["M9", 308.040, 46.839], ["M9", 308.040, 47.839], ["M9", 308.040, 48.839], ["M9", 308.040, 49.839], ["M9", 308.040, 50.839], ["M9", 308.040, 51.839], ["M9", 308.040, 52.839], ["M9", 308.040, 53.839], ["M9", 308.040, 54.839], ["M9", 308.040, 55.839], ["M9", 308.040, 73.839], ["M9", 308.040, 74.839], ["M9", 308.040, 75.839], ["M9", 308.040, 76.839], ["M9", 308.040, 77.839], ["M9", 308.040, 78.839], ["M9", 308.040, 79.839], ["M9", 308.040, 80.839], ["M9", 308.040, 81.839], ["M9", 308.040, 82.839], ["M9", 308.040, 83.839], ["M9", 308.040, 84.839], ["M9", 308.040, 85.839], ["M9", 308.040, 103.839], ["M9", 308.040, 104.839], ["M9", 308.040, 105.839], ["M9", 308.040, 106.839], ["M9", 308.040, 107.839], ["M9", 308.040, 108.839], ["M9", 308.040, 109.839], ["M9", 308.040, 110.839], ["M9", 308.040, 111.839], ["M9", 308.040, 112.839], ["M9", 308.040, 113.839], ["M9", 308.040, 114.839], ["M9", 308.040, 115.839], ["M9", 278.040, 13.839], ["M9", 278.040, 14.839], ["M9", 278.040, 15.839], ["M9", 278.040, 16.839], ["M9", 278.040, 17.839], ["M9", 278.040, 18.839], ["M9", 278.040, 19.839], ["M9", 278.040, 20.839], ["M9", 278.040, 21.839], ["M9", 278.040, 22.839], ["M9", 278.040, 23.839], ["M9", 278.040, 24.839], ["M9", 278.040, 25.839], ["M9", 278.040, 43.839], ["M9", 278.040, 44.839], ["M9", 278.040, 45.839], ["M9", 278.040, 46.839], ["M9", 278.040, 47.839], ["M9", 278.040, 48.839], ["M9", 278.040, 49.839], ["M9", 278.040, 50.839], ["M9", 278.040, 51.839], ["M9", 278.040, 52.839], ["M9", 278.040, 53.839], ["M9", 278.040, 54.839], ["M9", 278.040, 55.839], ["M9", 278.040, 73.839], ["M9", 278.040, 74.839], ["M9", 278.040, 75.839], ["M9", 278.040, 76.839], ["M9", 278.040, 77.839], ["M9", 278.040, 78.839], ["M9", 278.040, 79.839], ["M9", 278.040, 80.839], ["M9", 278.040, 81.839], ["M9", 278.040, 82.839], ["M9", 278.040, 83.839], ["M9", 278.040, 84.839], ["M9", 278.040, 85.839], ["M9", 278.040, 103.839], ["M9", 278.040, 104.839], ["M9", 278.040, 105.839], ["M9", 278.040, 106.839], ["M9", 278.040, 107.839], ["M9", 278.040, 108.839], ["M9", 278.040, 109.839], ["M9", 278.040, 110.839], ["M9", 278.040, 111.839], ["M9", 278.040, 112.839], ["M9", 278.040, 113.839], ["M9", 278.040, 114.839], ["M9", 278.040, 115.839], ["M9", 248.040, 13.839], ["M9", 248.040, 14.839], ["M9", 248.040, 15.839], ["M9", 248.040, 16.839], ["M9", 248.040, 17.839], ["M9", 248.040, 18.839], ["M9", 248.040, 19.839], ["M9", 248.040, 20.839], ["M9", 248.040, 21.839], ["M9", 248.040, 22.839], ["M9", 248.040, 23.839], ["M9", 248.040, 24.839], ["M9", 248.040, 25.839], ["M9", 248.040, 43.839], ["M9", 248.040, 44.839], ["M9", 248.040, 45.839], ["M9", 248.040, 46.839], ["M9", 248.040, 47.839], ["M9", 248.040, 48.839], ["M9", 248.040, 49.839], ["M9", 248.040, 50.839], ["M9", 248.040, 51.839], ["M9", 248.040, 52.839], ["M9", 248.040, 53.839], ["M9", 248.040, 54.839], ["M9", 248.040, 55.839], ["M9", 248.040, 73.839], ["M9", 248.040, 74.839], ["M9", 248.040, 75.839], ["M9", 248.040, 76.839], ["M9", 248.040, 77.839], ["M9", 248.040, 78.839], ["M9", 248.040, 79.839], ["M9", 248.040, 80.839], ["M9", 248.040, 81.839], ["M9", 248.040, 82.839], ["M9", 248.040, 83.839], ["M9", 248.040, 84.839], ["M9", 248.040, 85.839], ["M9", 248.040, 103.839], ["M9", 248.040, 104.839], ["M9", 248.040, 105.839], ["M9", 248.040, 106.839], ["M9", 248.040, 107.839], ["M9", 248.040, 108.839], ["M9", 248.040, 109.839], ["M9", 248.040, 110.839], ["M9", 248.040, 111.839], ["M9", 248.040, 112.839], ["M9", 248.040, 113.839], ["M9", 248.040, 114.839], ["M9", 248.040, 115.839], ["M9", 218.040, 13.839], ["M9", 218.040, 14.839], ["M9", 218.040, 15.839], ["M9", 218.040, 16.839], ["M9", 218.040, 17.839], ["M9", 218.040, 18.839], ["M9", 218.040, 19.839], ["M9", 218.040, 20.839], ["M9", 218.040, 21.839], ["M9", 218.040, 22.839], ["M9", 218.040, 23.839], ["M9", 218.040, 24.839], ["M9", 218.040, 25.839], ["M9", 218.040, 43.839], ["M9", 218.040, 44.839], ["M9", 218.040, 45.839], ["M9", 218.040, 46.839], ["M9", 218.040, 47.839], ["M9", 218.040, 48.839], ["M9", 218.040, 49.839], ["M9", 218.040, 50.839], ["M9", 218.040, 51.839], ["M9", 218.040, 52.839], ["M9", 218.040, 53.839], ["M9", 218.040, 54.839], ["M9", 218.040, 55.839], ["M9", 218.040, 73.839], ["M9", 218.040, 74.839], ["M9", 218.040, 75.839], ["M9", 218.040, 76.839], ["M9", 218.040, 77.839], ["M9", 218.040, 78.839], ["M9", 218.040, 79.839], ["M9", 218.040, 80.839], ["M9", 218.040, 81.839], ["M9", 218.040, 82.839], ["M9", 218.040, 83.839], ["M9", 218.040, 84.839], ["M9", 218.040, 85.839], ["M9", 218.040, 103.839], ["M9", 218.040, 104.839], ["M9", 218.040, 105.839], ["M9", 218.040, 106.839], ["M9", 218.040, 107.839], ["M9", 218.040, 108.839], ["M9", 218.040, 109.839], ["M9", 218.040, 110.839], ["M9", 218.040, 111.839], ["M9", 218.040, 112.839], ["M9", 218.040, 113.839], ["M9", 218.040, 114.839], ["M9", 218.040, 115.839], ["M9", 188.040, 13.839], ["M9", 188.040, 14.839], ["M9", 188.040, 15.839], ["M9", 188.040, 16.839], ["M9", 188.040, 17.839], ["M9", 188.040, 18.839], ["M9", 188.040, 19.839], ["M9", 188.040, 20.839], ["M9", 188.040, 21.839], ["M9", 188.040, 22.839], ["M9", 188.040, 23.839], ["M9", 188.040, 24.839], ["M9", 188.040, 25.839], ["M9", 188.040, 43.839], ["M9", 188.040, 44.839], ["M9", 188.040, 45.839], ["M9", 188.040, 46.839], ["M9", 188.040, 47.839], ["M9", 188.040, 48.839], ["M9", 188.040, 49.839], ["M9", 188.040, 50.839], ["M9", 188.040, 51.839], ["M9", 188.040, 52.839], ["M9", 188.040, 53.839], ["M9", 188.040, 54.839], ["M9", 188.040, 55.839], ["M9", 188.040, 73.839], ["M9", 188.040, 74.839], ["M9", 188.040, 75.839], ["M9", 188.040, 76.839], ["M9", 188.040, 77.839], ["M9", 188.040, 78.839], ["M9", 188.040, 79.839], ["M9", 188.040, 80.839], ["M9", 188.040, 81.839], ["M9", 188.040, 82.839], ["M9", 188.040, 83.839], ["M9", 188.040, 84.839], ["M9", 188.040, 85.839], ["M9", 188.040, 103.839], ["M9", 188.040, 104.839], ["M9", 188.040, 105.839], ["M9", 188.040, 106.839], ["M9", 188.040, 107.839], ["M9", 188.040, 108.839], ["M9", 188.040, 109.839], ["M9", 188.040, 110.839], ["M9", 188.040, 111.839], ["M9", 188.040, 112.839], ["M9", 188.040, 113.839], ["M9", 188.040, 114.839], ["M9", 188.040, 115.839], ["M9", 158.040, 13.839], ["M9", 158.040, 14.839], ["M9", 158.040, 15.839], ["M9", 158.040, 16.839], ["M9", 158.040, 17.839], ["M9", 158.040, 18.839], ["M9", 158.040, 19.839], ["M9", 158.040, 20.839], ["M9", 158.040, 21.839], ["M9", 158.040, 22.839], ["M9", 158.040, 23.839], ["M9", 158.040, 24.839], ["M9", 158.040, 25.839], ["M9", 158.040, 43.839], ["M9", 158.040, 44.839], ["M9", 158.040, 45.839], ["M9", 158.040, 46.839], ["M9", 158.040, 47.839], ["M9", 158.040, 48.839], ["M9", 158.040, 49.839], ["M9", 158.040, 50.839], ["M9", 158.040, 51.839], ["M9", 158.040, 52.839], ["M9", 158.040, 53.839], ["M9", 158.040, 54.839], ["M9", 158.040, 55.839], ["M9", 158.040, 73.839], ["M9", 158.040, 74.839], ["M9", 158.040, 75.839], ["M9", 158.040, 76.839], ["M9", 158.040, 77.839], ["M9", 158.040, 78.839], ["M9", 158.040, 79.839], ["M9", 158.040, 80.839], ["M9", 158.040, 81.839], ["M9", 158.040, 82.839], ["M9", 158.040, 83.839], ["M9", 158.040, 84.839], ["M9", 158.040, 85.839], ["M9", 158.040, 103.839], ["M9", 158.040, 104.839], ["M9", 158.040, 105.839], ["M9", 158.040, 106.839], ["M9", 158.040, 107.839], ["M9", 158.040, 108.839], ["M9", 158.040, 109.839], ["M9", 158.040, 110.839], ["M9", 158.040, 111.839], ["M9", 158.040, 112.839], ["M9", 158.040, 113.839], ["M9", 158.040, 114.839], ["M9", 158.040, 115.839], ["M9", 128.040, 13.839], ["M9", 128.040, 14.839], ["M9", 128.040, 15.839], ["M9", 128.040, 16.839], ["M9", 128.040, 17.839], ["M9", 128.040, 18.839], ["M9", 128.040, 19.839], ["M9", 128.040, 20.839], ["M9", 128.040, 21.839], ["M9", 128.040, 22.839], ["M9", 128.040, 23.839], ["M9", 128.040, 24.839], ["M9", 128.040, 25.839], ["M9", 128.040, 43.839], ["M9", 128.040, 44.839], ["M9", 128.040, 45.839], ["M9", 128.040, 46.839], ["M9", 128.040, 47.839], ["M9", 128.040, 48.839], ["M9", 128.040, 49.839], ["M9", 128.040, 50.839], ["M9", 128.040, 51.839], ["M9", 128.040, 52.839], ["M9", 128.040, 53.839], ["M9", 128.040, 54.839], ["M9", 128.040, 55.839], ["M9", 128.040, 73.839], ["M9", 128.040, 74.839], ["M9", 128.040, 75.839], ["M9", 128.040, 76.839], ["M9", 128.040, 77.839], ["M9", 128.040, 78.839], ["M9", 128.040, 79.839], ["M9", 128.040, 80.839], ["M9", 128.040, 81.839], ["M9", 128.040, 82.839], ["M9", 128.040, 83.839], ["M9", 128.040, 84.839], ["M9", 128.040, 85.839], ["M9", 128.040, 103.839], ["M9", 128.040, 104.839], ["M9", 128.040, 105.839], ["M9", 128.040, 106.839], ["M9", 128.040, 107.839], ["M9", 128.040, 108.839], ["M9", 128.040, 109.839], ["M9", 128.040, 110.839], ["M9", 128.040, 111.839], ["M9", 128.040, 112.839], ["M9", 128.040, 113.839], ["M9", 128.040, 114.839], ["M9", 128.040, 115.839], ["M9", 98.040, 13.839], ["M9", 98.040, 14.839], ["M9", 98.040, 15.839], ["M9", 98.040, 16.839], ["M9", 98.040, 17.839], ["M9", 98.040, 18.839], ["M9", 98.040, 19.839], ["M9", 98.040, 20.839], ["M9", 98.040, 21.839], ["M9", 98.040, 22.839], ["M9", 98.040, 23.839], ["M9", 98.040, 24.839], ["M9", 98.040, 25.839], ["M9", 98.040, 43.839], ["M9", 98.040, 44.839], ["M9", 98.040, 45.839], ["M9", 98.040, 46.839], ["M9", 98.040, 47.839], ["M9", 98.040, 48.839], ["M9", 98.040, 49.839], ["M9", 98.040, 50.839], ["M9", 98.040, 51.839], ["M9", 98.040, 52.839], ["M9", 98.040, 53.839], ["M9", 98.040, 54.839], ["M9", 98.040, 55.839], ["M9", 98.040, 73.839], ["M9", 98.040, 74.839], ["M9", 98.040, 75.839], ["M9", 98.040, 76.839], ["M9", 98.040, 77.839], ["M9", 98.040, 78.839], ["M9", 98.040, 79.839], ["M9", 98.040, 80.839], ["M9", 98.040, 81.839], ["M9", 98.040, 82.839], ["M9", 98.040, 83.839], ["M9", 98.040, 84.839], ["M9", 98.040, 85.839], ["M9", 98.040, 103.839], ["M9", 98.040, 104.839], ["M9", 98.040, 105.839], ["M9", 98.040, 106.839], ["M9", 98.040, 107.839], ["M9", 98.040, 108.839], ["M9", 98.040, 109.839], ["M9", 98.040, 110.839], ["M9", 98.040, 111.839], ["M9", 98.040, 112.839], ["M9", 98.040, 113.839], ["M9", 98.040, 114.839], ["M9", 98.040, 115.839], ["M9", 68.040, 13.839], ["M9", 68.040, 14.839], ["M9", 68.040, 15.839], ["M9", 68.040, 16.839], ["M9", 68.040, 17.839], ["M9", 68.040, 18.839], ["M9", 68.040, 19.839], ["M9", 68.040, 20.839], ["M9", 68.040, 21.839], ["M9", 68.040, 22.839], ["M9", 68.040, 23.839], ["M9", 68.040, 24.839], ["M9", 68.040, 25.839], ["M9", 68.040, 43.839], ["M9", 68.040, 44.839], ["M9", 68.040, 45.839], ["M9", 68.040, 46.839], ["M9", 68.040, 47.839], ["M9", 68.040, 48.839], ["M9", 68.040, 49.839], ["M9", 68.040, 50.839], ["M9", 68.040, 51.839], ["M9", 68.040, 52.839], ["M9", 68.040, 53.839], ["M9", 68.040, 54.839], ["M9", 68.040, 55.839], ["M9", 68.040, 73.839], ["M9", 68.040, 74.839], ["M9", 68.040, 75.839], ["M9", 68.040, 76.839], ["M9", 68.040, 77.839], ["M9", 68.040, 78.839], ["M9", 68.040, 79.839], ["M9", 68.040, 80.839], ["M9", 68.040, 81.839], ["M9", 68.040, 82.839], ["M9", 68.040, 83.839], ["M9", 68.040, 84.839], ["M9", 68.040, 85.839], ["M9", 68.040, 103.839], ["M9", 68.040, 104.839], ["M9", 68.040, 105.839], ["M9", 68.040, 106.839], ["M9", 68.040, 107.839], ["M9", 68.040, 108.839], ["M9", 68.040, 109.839], ["M9", 68.040, 110.839], ["M9", 68.040, 111.839], ["M9", 68.040, 112.839], ["M9", 68.040, 113.839], ["M9", 68.040, 114.839], ["M9", 68.040, 115.839], ["M9", 38.040, 13.839], ["M9", 38.040, 14.839], ["M9", 38.040, 15.839], ["M9", 38.040, 16.839], ["M9", 38.040, 17.839], ["M9", 38.040, 18.839], ["M9", 38.040, 19.839], ["M9", 38.040, 20.839], ["M9", 38.040, 21.839], ["M9", 38.040, 22.839], ["M9", 38.040, 23.839], ["M9", 38.040, 24.839], ["M9", 38.040, 25.839], ["M9", 38.040, 43.839], ["M9", 38.040, 44.839], ["M9", 38.040, 45.839], ["M9", 38.040, 46.839], ["M9", 38.040, 47.839], ["M9", 38.040, 48.839], ["M9", 38.040, 49.839], ["M9", 38.040, 50.839], ["M9", 38.040, 51.839], ["M9", 38.040, 52.839], ["M9", 38.040, 53.839], ["M9", 38.040, 54.839], ["M9", 38.040, 55.839], ["M9", 38.040, 73.839], ["M9", 38.040, 74.839], ["M9", 38.040, 75.839], ["M9", 38.040, 76.839], ["M9", 38.040, 77.839], ["M9", 38.040, 78.839], ["M9", 38.040, 79.839], ["M9", 38.040, 80.839], ["M9", 38.040, 81.839], ["M9", 38.040, 82.839], ["M9", 38.040, 83.839], ["M9", 38.040, 84.839], ["M9", 38.040, 85.839], ["M9", 38.040, 103.839], ["M9", 38.040, 104.839], ["M9", 38.040, 105.839], ["M9", 38.040, 106.839], ["M9", 38.040, 107.839], ["M9", 38.040, 108.839], ["M9", 38.040, 109.839], ["M9", 38.040, 110.839], ["M9", 38.040, 111.839], ["M9", 38.040, 112.839], ["M9", 38.040, 113.839], ["M9", 38.040, 114.839], ["M9", 38.040, 115.839], ["M9", 8.040, 13.839], ["M9", 8.040, 14.839], ["M9", 8.040, 15.839], ["M9", 8.040, 16.839], ["M9", 8.040, 17.839], ["M9", 8.040, 18.839], ["M9", 8.040, 19.839], ["M9", 8.040, 20.839], ["M9", 8.040, 21.839], ["M9", 8.040, 22.839], ["M9", 8.040, 23.839], ["M9", 8.040, 24.839], ["M9", 8.040, 25.839], ["M9", 8.040, 43.839], ["M9", 8.040, 44.839], ["M9", 8.040, 45.839], ["M9", 8.040, 46.839], ["M9", 8.040, 47.839], ["M9", 8.040, 48.839], ["M9", 8.040, 49.839], ["M9", 8.040, 50.839], ["M9", 8.040, 51.839], ["M9", 8.040, 52.839], ["M9", 8.040, 53.839], ["M9", 8.040, 54.839], ["M9", 8.040, 55.839], ["M9", 8.040, 73.839], ["M9", 8.040, 74.839], ["M9", 8.040, 75.839], ["M9", 8.040, 76.839], ["M9", 8.040, 77.839], ["M9", 8.040, 78.839], ["M9", 8.040, 79.839], ["M9", 8.040, 80.839], ["M9", 8.040, 81.839], ["M9", 8.040, 82.839], ["M9", 8.040, 83.839], ["M9", 8.040, 84.839], ["M9", 8.040, 85.839], ["M9", 8.040, 103.839], ["M9", 8.040, 104.839], ["M9", 8.040, 105.839], ["M9", 8.040, 106.839], ["M9", 8.040, 107.839], ["M9", 8.040, 108.839], ["M9", 8.040, 109.839], ["M9", 8.040, 110.839], ["M9", 8.040, 111.839], ["M9", 8.040, 112.839], ["M9", 8.040, 113.839], ["M9", 8.040, 114.839], ["M9", 8.040, 115.839]]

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

# a run of release 1.2.1's bench left out of the derivative's list
[[fault]]
name = "h128_bench_run_dropped"
build = "bash tests/faults/h128_bench_run_dropped.sh"
command = "bash h128/check_bench.sh build/metal/source build/h128/source"
says = "is missing from designs/erodium_smu_h128.json"
needs = ["build/metal/source/tb/erodium_smu_tb.sv", "build/metal/source/tb/smu_tb_pkg.sv", "build/metal/source/model/smu_model.py", "build/h128/source/tb/erodium_smu_tb.sv", "build/h128/source/tb/smu_tb_pkg.sv", "build/h128/source/model/smu_model.py"]

# a line of release 1.2.1's bench changed in the derivative's copy beside its height mapping
[[fault]]
name = "h128_bench_line_changed"
build = "bash tests/faults/h128_bench_line_changed.sh"
command = "bash h128/check_bench.sh build/metal/source build/h128/source"
says = "is changed beyond the height range"
needs = ["build/metal/source/tb/erodium_smu_tb.sv", "build/metal/source/tb/smu_tb_pkg.sv", "build/metal/source/model/smu_model.py", "build/h128/source/tb/erodium_smu_tb.sv", "build/h128/source/tb/smu_tb_pkg.sv", "build/h128/source/model/smu_model.py"]

# ingest_data[56] moved east onto the next ingest pin's place in the routed top
[[fault]]
name = "h128_top_pin_moved"
build = "openroad -no_init -exit -threads 1 tests/faults/h128_top_pin_moved.tcl"
command = "make check-h128-top-pins"
says = "pins of erodium_smu are not at release 1.2.1's place"
needs = ["build/h128/erodium_smu/final.odb", "build/metal/erodium_smu/final.odb"]
release = true

# a derivative setting written into release 1.2.1's IR-drop script
[[fault]]
name = "h128_release_script_edited"
build = "bash tests/faults/h128_release_script_edited.sh"
command = "make check-release-inputs"
says = "changed since release 1.2.1: scripts/ir_drop.tcl"
release = true
