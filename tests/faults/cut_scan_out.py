# deliberate test bug: cuts the input of the port buffer ahead of scan_out[0], so that chain 0 no
# longer reaches its port; the floorplan check (scan.chains) must fail on the result.
# openroad -python -exit tests/faults/cut_scan_out.py IN.odb OUT.odb
import odb, sys
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
inst = block.findInst("port_buffer_scan_out_0_")
inst.findITerm("A").disconnect()
odb.write_db(db, sys.argv[2])
print("cut port_buffer_scan_out_0_/A")
