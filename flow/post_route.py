# Post-route dump of clock crossings
import os

out = os.environ["ROBIN_PNR_OUT"]


def map_items(values):
    # Walk a nextpnr map by hand because its iterator is not iterable itself
    found = {}
    iterator = iter(values)
    while True:
        try:
            item = next(iterator)
        except StopIteration:
            return found
        found[item.first] = item.second


def ports_of(cell):
    return map_items(cell.ports)


def clock_of(cell):
    # Take the clock net of a flip-flop
    ports = ports_of(cell)
    if "CLK" in ports and ports["CLK"].net is not None:
        return ports["CLK"].net.name
    return None


def attributes_of(cell):
    return {name: str(value) for name, value in map_items(cell.attrs).items()}


def parameters_of(cell):
    return {name: str(value) for name, value in map_items(cell.params).items()}


def source_file(cell):
    # Name the RTL file that defines the cell
    text = attributes_of(cell).get("src", "")
    return text.split("|")[0].split(":")[0] or "?"


def is_ram(cell):
    return cell.type == "TRELLIS_RAMW" or (cell.type == "TRELLIS_COMB" and parameters_of(cell).get("MODE") == "DPRAM")


# Write every arc between two clocks, from a flip-flop or a LUT RAM to a flip-flop
def walk(net, source_clock, delay, depth, found):
    # Follow the net through logic cells to the flip-flops it reaches, stopping at RAMs
    for user in net.users:
        sink = user.cell
        if sink is None:
            continue
        arc = delay + ctx.getNetinfoRouteDelay(net, user)
        if sink.type == "TRELLIS_FF":
            sink_clock = clock_of(sink)
            if user.port != "CLK" and sink_clock is not None and sink_clock != source_clock:
                found.append((sink_clock, "direct" if depth == 0 else "logic", sink, user.port, arc))
        elif sink.type == "TRELLIS_COMB" and depth < 8 and not is_ram(sink):
            for name, port in ports_of(sink).items():
                if name in ("F", "OFX", "FCO") and port.net is not None:
                    walk(port.net, source_clock, arc, depth + 1, found)


with open(os.path.join(out, "crossings.tsv"), "w") as handle:
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF":
            source_clock = clock_of(cell)
            outputs = [ports_of(cell).get("Q")]
        elif is_ram(cell):
            write_clock = ports_of(cell).get("WCK")
            source_clock = write_clock.net.name if write_clock is not None and write_clock.net is not None else None
            outputs = [port for port_name, port in ports_of(cell).items() if port_name in ("F", "F0", "F1")]
        else:
            continue
        if source_clock is None:
            continue
        found = []
        for output in outputs:
            if output is not None and output.net is not None:
                walk(output.net, source_clock, 0, 0, found)
        for sink_clock, kind, sink, port, delay in found:
            handle.write(f"{source_clock}\t{sink_clock}\t{kind}\t{name}\t{sink.name}\t{port}\t{delay}"
                         f"\t{source_file(cell)}\t{source_file(sink)}\n")


# Time hold in its own script, and leave an error line for the report if it fails, so the routed
# design, its report and its bitstream are still written
hold_script = os.path.join("flow", "post_route_hold.py")
try:
    with open(hold_script) as handle:
        exec(compile(handle.read(), hold_script, "exec"), dict(globals()))
except Exception:
    import traceback
    with open(os.path.join(out, "hold.tsv"), "w") as handle:
        handle.write("error\t" + traceback.format_exc().replace("\n", " | ") + "\n")
