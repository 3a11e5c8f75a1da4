# =============================================================================
# stray_buffers.py
# Buffers and delay cells far outside their pins' box
# =============================================================================
import os
import odb

path  = os.environ["DATABASE"]
out   = os.environ["OUTPUT"]
limit = float(os.environ.get("LIMIT_UM", "100"))
db    = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu   = block.getDbUnitsPerMicron()


def pin_point(iterm):
    found, x, y = iterm.getAvgXY()
    return (x, y) if found else None


def port_point(bterm):
    box = bterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


with open(out, "w") as report:
    report.write("name\tmaster\tx\ty\tstatus\tgroup\tin_net\tout_net\tsigtype\tdrivers\tloads\t"
                 "bx0\tby0\tbx1\tby1\toutside\tdriver\tfirst_load\n")
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not (master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")):
            continue
        a = inst.findITerm("A")
        x = inst.findITerm("X")
        in_net = a.getNet() if a else None
        out_net = x.getNet() if x else None
        points = []
        driver = ""
        drivers = 0
        loads = 0
        first_load = ""
        sigtype = ""
        if in_net is not None:
            for other in in_net.getITerms():
                if other.getIoType() == "OUTPUT":
                    p = pin_point(other)
                    if p:
                        points.append(p)
                        drivers += 1
                        driver = other.getInst().getName() + "/" + other.getMTerm().getName()
            for bterm in in_net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    points.append(port_point(bterm))
                    drivers += 1
                    driver = "port:" + bterm.getName()
        if out_net is not None:
            sigtype = out_net.getSigType()
            for other in out_net.getITerms():
                if other.getIoType() == "INPUT":
                    p = pin_point(other)
                    if p:
                        points.append(p)
                        loads += 1
                        if not first_load:
                            first_load = other.getInst().getName() + "/" + other.getMTerm().getName()
            for bterm in out_net.getBTerms():
                points.append(port_point(bterm))
                loads += 1
                if not first_load:
                    first_load = "port:" + bterm.getName()
        bx, by = inst.getLocation()
        p = pin_point(x) if x else None
        if p:
            bx, by = p
        if points:
            xs = [q[0] for q in points]
            ys = [q[1] for q in points]
            x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
            outside = max(x0 - bx, 0, bx - x1) + max(y0 - by, 0, by - y1)
        else:
            x0 = x1 = y0 = y1 = 0
            outside = -1
        group = inst.getGroup()
        fields = [inst.getName(), master, bx / dbu, by / dbu, inst.getPlacementStatus(),
                  group.getName() if group else "",
                  in_net.getName() if in_net else "", out_net.getName() if out_net else "",
                  sigtype, drivers, loads, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu,
                  outside / dbu if outside >= 0 else -1, driver, first_load]
        report.write("\t".join(str(f) for f in fields) + "\n")

# summary
rows = [line.rstrip("\n").split("\t") for line in open(out)][1:]
stray = sorted((r for r in rows if r[8] == "SIGNAL" and float(r[15]) > limit),
               key=lambda r: -float(r[15]))
print(f"Buffers and delay cells: {len(rows)}, over {limit:g} um outside their pins' box: {len(stray)}")
for r in stray[:10]:
    print(f"  {r[0]:14s} {r[1]:22s} {float(r[15]):7.1f} um at ({float(r[2]):.1f}, {float(r[3]):.1f}), {r[16]} -> {r[17]}")
