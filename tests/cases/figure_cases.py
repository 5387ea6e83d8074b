import argparse
import os

import odb

DELAY_MASTER = "HB4xp67_ASAP7_75t_R"
DELAY_COUNT = 2
MACRO_DELAY_COUNT = 3
SLVT_SHARE = 0.30
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                 "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT")


def output_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# core_clk register with no clock gate above it
def ungated_register(block):
    for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
        clock = inst.findITerm("CLK")
        if clock is None or inst.findITerm("GCLK") is not None or clock.getNet() is None:
            continue
        net = clock.getNet()
        for _ in range(64):
            if any(bterm.getName() == "core_clk" for bterm in net.getBTerms()):
                return inst
            driver = output_driver(net)
            if driver is None or driver.getInst().findITerm("GCLK") is not None:
                break
            inputs = [i for i in driver.getInst().getITerms() if i.isInputSignal() and i.getNet() is not None]
            if len(inputs) != 1:
                break
            net = inputs[0].getNet()
    return None


# delay cells in front of one register clock pin
def delay_leaf(database, block):
    register = ungated_register(block)
    if register is None:
        raise SystemExit("figure_cases: no ungated core_clk register found")
    delay_pin(database, block, register, register.findITerm("CLK"), DELAY_COUNT)


# delay cells in front of one macro clock pin, so that it is clocked after its flops
def delay_macro(database, block):
    macros = sorted((i for i in block.getInsts() if i.getMaster().isBlock() and i.findITerm("clk") is not None),
                    key=lambda i: i.getName())
    if not macros:
        raise SystemExit("figure_cases: no macro with a clk pin found")
    delay_pin(database, block, macros[0], macros[0].findITerm("clk"), MACRO_DELAY_COUNT)


def delay_pin(database, block, register, clock, count):
    master = database.findMaster(DELAY_MASTER)
    leaf = clock.getNet()
    x, y = register.getLocation()

    # chain from the leaf net to the register
    clock.disconnect()
    previous = leaf
    for index in range(count):
        buffer = odb.dbInst.create(block, master, f"skew_case_delay{index}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        following = odb.dbNet.create(block, f"skew_case_clock{index}")
        following.setSigType("CLOCK")
        buffer.findITerm("A").connect(previous)
        buffer.findITerm("Y").connect(following)
        previous = following
    clock.connect(previous)
    print(f"figure_cases: {count} x {DELAY_MASTER} between {leaf.getName()} and {register.getName()}/{clock.getMTerm().getName()}")


# 30% of the counted instances on their SLVT twin
def swap_to_slvt(database, block, kit):
    odb.read_lef(database, os.path.join(kit, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"))
    counted = [inst for inst in block.getInsts()
               if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_ONLY]
    wanted = int(SLVT_SHARE * len(counted)) + 1
    swapped = 0
    for inst in sorted(counted, key=lambda i: i.getName()):
        if swapped == wanted:
            break
        name = inst.getMaster().getName()
        if not name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L")):
            continue
        twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is None:
            continue
        inst.swapMaster(twin)
        swapped += 1
    print(f"figure_cases: {swapped} of {len(counted)} instances swapped to SLVT")


# die widened off the grid and off 2:1
def widen_die(block):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 1000, die.yMax()))
    print(f"figure_cases: die {die.dx()} x {die.dy()} widened to {die.dx() + 1000} x {die.dy()} dbu")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=("skew", "macro", "slvt", "outline"))
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms", "asap7"))
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    if args.case == "skew":
        delay_leaf(database, block)
    elif args.case == "macro":
        delay_macro(database, block)
    elif args.case == "slvt":
        swap_to_slvt(database, block, args.kit)
    else:
        widen_die(block)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    odb.write_db(database, args.output)


if __name__ == "__main__":
    main()
