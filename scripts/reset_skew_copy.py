#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

BLOCK_START = re.compile(r"always\s*@\(\s*posedge\s+(\w+)\s+or\s+negedge\s+rst_n\s*\)\s*begin\b")
ANY_BLOCK_START = re.compile(r"always\s*@\([^)]*\)\s*begin\b")
CLEAR_FIRST = re.compile(r"\s*if\s*\(\s*!\s*rst_n\s*\)")
ASSIGNED = re.compile(r"^\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=", re.MULTILINE)
WORD = re.compile(r"\b(begin|end)\b")
RESET_PORT = re.compile(r"\binput\s+(?:wire\s+)?rst_n\b")

DELAY_MODULE = """\
module reset_skew #(
    parameter BLOCK = "",
    parameter MODULE = "",
    parameter REGISTERS = ""
) (
    input  wire rst_in_n,
    output reg  rst_out_n
);

    realtime lag;

    function automatic int unsigned draw(input int seed, input string text);
        int unsigned hash;
        hash = 32'd2166136261 ^ seed;
        for (int position = 0; position < text.len(); position++) begin
            hash = (hash ^ int'(text[position])) * 32'd16777619;
        end
        hash = (hash ^ (hash >> 16)) * 32'h045D9F3B;
        return hash ^ (hash >> 16);
    endfunction

    initial begin
        string registers;
        string name;
        real value;
        real most;
        real late;
        int seed;
        int unsigned hash;
        bit named;
        bit module_late;

        lag = 0.0;
        named = 0;
        if ($value$plusargs({"reset_delay_", MODULE, "=%f"}, value)) begin
            lag = value;
            named = 1;
        end

        // a register's delay overrides the module's, and the largest of a block's registers wins
        registers = {REGISTERS, " "};
        name = "";
        most = -1.0;
        for (int position = 0; position < registers.len(); position++) begin
            if (registers[position] != " ") begin
                name = {name, string'(registers[position])};
            end else if (name != "") begin
                if ($value$plusargs({"reset_delay_", MODULE, ".", name, "=%f"}, value) && value > most) begin
                    most = value;
                end
                name = "";
            end
        end
        if (most >= 0.0) begin
            lag = most;
            named = 1;
        end

        // A drawn case has an early and a late branch of the reset tree. Each module takes one of them, and
        // a quarter of its blocks take the other. A late block is cleared between half and all of the late
        // branch's delay.
        if (!named && $value$plusargs("reset_skew_draw=%d", seed)) begin
            if (!$value$plusargs("reset_skew_max=%f", most)) most = 4.0;
            late = most * real'(draw(seed, "late") % 32'd1000) / 1000.0;
            module_late = draw(seed, MODULE) >= 32'h80000000;
            hash = draw(seed, $sformatf("%m"));
            if (module_late != (hash[31:30] == 2'd0)) lag = late * (0.5 + real'(hash % 32'd1000) / 2000.0);
        end

        if (lag > 0.0) $display("reset skew %0.3f ns %s in %m", lag, BLOCK);
    end

    // the release and an unknown pass at once, a fall only after the lag and only if the reset is still low
    always @(rst_in_n) begin
        if (rst_in_n !== 1'b0 || lag <= 0.0) rst_out_n = rst_in_n;
    end

    always @(negedge rst_in_n) begin
        if (lag > 0.0) begin
            #(lag);
            if (rst_in_n === 1'b0) rst_out_n = 1'b0;
        end
    end

endmodule
"""


def block_end(text, start):
    depth = 1
    for match in WORD.finditer(text, start):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return match.end()
    raise ValueError("no end for the block at offset %d" % start)


def header_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
        elif text[position] == ";" and depth == 0:
            return position + 1
    raise ValueError("no end of the module header")


def registers_of(body):
    names = []
    for name in ASSIGNED.findall(body):
        if name not in names:
            names.append(name)
    return names


class CopyError(Exception):
    pass


def rewrite(text, module, path):
    if not RESET_PORT.search(text):
        return text, [], set()

    # every register of the module, for the check of the names asked for
    assigned = set()
    for match in ANY_BLOCK_START.finditer(text):
        assigned.update(registers_of(text[match.end():block_end(text, match.end())]))

    blocks = []
    pieces = []
    position = 0
    for match in BLOCK_START.finditer(text):
        end = block_end(text, match.end())
        body = text[match.end():end]
        line = text.count("\n", 0, match.start()) + 1
        if not CLEAR_FIRST.match(body):
            raise CopyError("%s:%d: a block on rst_n that does not begin with its clear" % (path, line))
        index = len(blocks)
        registers = registers_of(body)
        name = "%s.%s" % (module, registers[0] if registers else index)
        if any(block["name"] == name for block in blocks):
            name = "%s_%d" % (name, index)
        blocks.append({"name": name, "module": module, "registers": registers, "file": path, "line": line})
        wire = "rst_n_skewed_%d" % index
        pieces.append(text[position:match.start()])
        pieces.append(re.sub(r"\brst_n\b", wire, text[match.start():end]))
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    # a clear in any other form would stay on time unnoticed
    if re.search(r"negedge\s+rst_n\b", text):
        raise CopyError("%s: rst_n clears a block in a form that this copy does not read" % path)
    if not blocks:
        return text, [], assigned

    declarations = []
    for index, block in enumerate(blocks):
        declarations.append(
            "\n    wire rst_n_skewed_%d;\n\n"
            "    reset_skew #(\n"
            "        .BLOCK     (\"%s\"),\n"
            "        .MODULE    (\"%s\"),\n"
            "        .REGISTERS (\"%s\")\n"
            "    ) u_reset_skew_%d (\n"
            "        .rst_in_n  (rst_n),\n"
            "        .rst_out_n (rst_n_skewed_%d)\n"
            "    );\n" % (index, block["name"], module, " ".join(block["registers"]), index, index))
    cut = header_end(text, text.index("module " + module))
    text = text[:cut] + "\n" + "".join(declarations) + text[cut:]
    return text, blocks, assigned


def main():
    parser = argparse.ArgumentParser(description=(
        "Copy the design's sources so that every block that a module's rst_n clears at once takes its own copy of "
        "that reset, delayed on its falling edge only. A block is named MODULE.REGISTER after the first register "
        "that it assigns. At run time +reset_delay_MODULE=NS delays every block of a module and "
        "+reset_delay_MODULE.REGISTER=NS every block that assigns the register, ahead of the module's value. "
        "+reset_skew_draw=SEED with +reset_skew_max=NS draws a delay for every block that no such plusarg names."))
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--source", default="rtl", help="folder that holds the sources of design.json")
    parser.add_argument("--build", required=True, help="folder for the copy")
    parser.add_argument("--module", action="append", default=[],
                        help="a module that must have at least one block cleared at once by rst_n")
    parser.add_argument("--register", action="append", default=[],
                        help="MODULE.REGISTER that must name a register of the module")
    parser.add_argument("--list", help="file for the list of sources of the copy")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    blocks = []
    registers = {}
    copied = []
    for entry in design["files"]:
        relative = Path(entry).relative_to("rtl")
        source = Path(args.source) / relative
        if not source.is_file():
            print("reset_skew_copy: no source %s" % source)
            return 1
        module = relative.stem
        try:
            text, found, assigned = rewrite(source.read_text(), module, str(source))
        except (CopyError, ValueError) as error:
            print("reset_skew_copy: %s" % error)
            return 1
        (build / relative).parent.mkdir(parents=True, exist_ok=True)
        (build / relative).write_text(text)
        copied.append(str(build / relative))
        blocks.extend(found)
        registers[module] = assigned

    delay_file = build / "reset_skew.sv"
    delay_file.write_text(DELAY_MODULE)
    copied.insert(0, str(delay_file))
    if args.list:
        Path(args.list).write_text("\n".join(copied) + "\n")

    for block in blocks:
        print("%-40s %s:%d  %s" % (block["name"], block["file"], block["line"], " ".join(block["registers"])))
    print("%d blocks in %d modules take a delayed rst_n" % (len(blocks), len({block["module"] for block in blocks})))

    # names that the cases use must still find their blocks in these sources
    errors = 0
    for module in args.module:
        count = sum(block["module"] == module for block in blocks)
        if count:
            print("%s: %d blocks" % (module, count))
        else:
            print("reset_skew_copy: module %s has no block that rst_n clears at once" % module)
            errors += 1
    for name in args.register:
        module, _, register = name.partition(".")
        delayed = [block["name"] for block in blocks if block["module"] == module and register in block["registers"]]
        if delayed:
            print("%s: %s" % (name, " ".join(delayed)))
        elif register in registers.get(module, set()):
            # A register that takes another reset of its module is reported, and the case runs without it.
            print("%s: no block that rst_n clears at once assigns it, so it keeps its own reset" % name)
        else:
            print("reset_skew_copy: %s matches no register" % name)
            errors += 1
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
