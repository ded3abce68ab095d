# ====================================================================
# remove_fillers.py   a copy of a database without its filler cells
# ====================================================================
#
# openroad -python -no_splash -exit scripts/remove_fillers.py IN.odb OUT.odb
#
# The ECO's passes work on a database whose fillers are out (the edit
# takes them out, scripts/eco_apply.py); this gives the released final
# database the same form for a trial of one pass (eco1.mk,
# eco1-buffer-trial).

import sys

import odb

db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None:
    sys.exit(f"can't read {sys.argv[1]}")
block = db.getChip().getBlock()
fillers = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_fill_")]
for inst in fillers:
    odb.dbInst_destroy(inst)
print(f"filler cells taken out: {len(fillers)}")
odb.write_db(db, sys.argv[2])
