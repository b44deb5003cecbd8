#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|\d[\d_]*(?:\.\d+)?)
  | (?P<directive>`\w+)
  | (?P<escaped>\\\S+)
  | (?P<system>\$\w+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<space>\s+)
  | (?P<other>.)
""", re.S | re.X)

KEYWORDS = set("""
    always always_comb always_ff always_latch and assert assign assume automatic begin bind bit buf byte case
    casex casez cell checker class clocking config const constraint cover covergroup default defparam disable
    do edge else end endcase endchecker endclass endclocking endconfig endfunction endgenerate endgroup
    endinterface endmodule endpackage endprimitive endprogram endproperty endsequence endtask enum event export
    extern final for force foreach forever fork function generate genvar if iff import initial inout input int
    integer interface join join_any join_none localparam logic longint macromodule modport module nand negedge
    nor not or output package packed parameter posedge primitive program property real reg release repeat
    return sequence shortint signed specify static string struct supply0 supply1 task time timeprecision
    timeunit tri typedef union unique unique0 unsigned var void wait while wire xor
""".split())

DEFINITIONS = {"module", "macromodule", "package"}
UNSUPPORTED = {"interface", "program", "primitive", "checker", "class", "config", "bind"}
ENDINGS = {"endmodule", "endpackage"}
STATEMENT_ENDS = {";", "begin", "end", "generate", "endgenerate", "else", ")"}


class CopyError(Exception):
    pass


def tokenize(path, text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group(), match.start(), match.end(), f"{path}:{line}"))
        line += match.group().count("\n")
    return tokens


def code(tokens):
    return [token for token in tokens if token[0] != "comment"]


def defined_names(path, tokens):
    names = {}
    depth = 0
    for index, (kind, text, _, _, where) in enumerate(tokens):
        if kind == "directive":
            continue
        if text in UNSUPPORTED and (depth == 0 or text == "bind"):
            raise CopyError(f"{where}: '{text}' cannot be renamed, only modules and packages can")
        if text in DEFINITIONS:
            if depth == 0:
                if index + 1 >= len(tokens) or tokens[index + 1][0] != "name":
                    raise CopyError(f"{where}: '{text}' without a plain name")
                names[tokens[index + 1][1]] = where
            depth += 1
        elif text in ENDINGS:
            depth -= 1
        elif depth == 0 and kind != "directive" and not directive_argument(tokens, index):
            raise CopyError(f"{where}: '{text}' outside a module or package would be shared with the other design")
    if depth != 0:
        raise CopyError(f"{path}: module or package not closed")
    return names


# Names on the same line as a directive (`ifndef NAME, `timescale 1ns / 1ps) belong to it.
def directive_argument(tokens, index):
    where = tokens[index][4]
    for back in range(index - 1, -1, -1):
        if tokens[back][4] != where:
            return False
        if tokens[back][0] == "directive":
            return True
    return False


def balanced(tokens, index, opening, closing):
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position][1] == opening:
            depth += 1
        elif tokens[position][1] == closing:
            depth -= 1
            if depth == 0:
                return position + 1
    return len(tokens)


def instantiated_names(tokens):
    found = []
    for index, (kind, text, _, _, where) in enumerate(tokens):
        if kind != "name" or text in KEYWORDS or index == 0:
            continue
        before = tokens[index - 1][1]
        labelled = index >= 3 and tokens[index - 2][1] == ":" and tokens[index - 3][1] in ("begin", "end")
        if before not in STATEMENT_ENDS and not labelled:
            continue
        position = index + 1
        if position < len(tokens) and tokens[position][1] == "#":
            position = balanced(tokens, position + 1, "(", ")")
        if position >= len(tokens) or tokens[position][0] not in ("name", "escaped"):
            continue
        if tokens[position][1] in KEYWORDS:
            continue
        position += 1
        while position < len(tokens) and tokens[position][1] == "[":
            position = balanced(tokens, position, "[", "]")
        if position < len(tokens) and tokens[position][1] == "(":
            found.append((text, where))
    return found


def check_directives(path, text, tokens, renamed):
    guard = None
    for kind, word, start, _, where in tokens:
        if kind != "directive":
            continue
        if word == "`include":
            raise CopyError(f"{where}: an included file is not copied, so its names cannot be renamed")
        if word == "`undef":
            raise CopyError(f"{where}: `undef would also act on the other design's files")
        line_end = start
        while True:
            line_end = text.find("\n", line_end)
            if line_end < 0 or text[line_end - 1] != "\\":
                break
            line_end += 1
        words = text[start:line_end if line_end >= 0 else len(text)].split()
        if word == "`define":
            if len(words) < 2 or guard != words[1]:
                raise CopyError(f"{where}: `define outside an `ifndef of its own name would clash with the other design")
            used = set(re.findall(r"[A-Za-z_]\w*", " ".join(words[2:]))) & set(renamed)
            if used:
                raise CopyError(f"{where}: the macro {words[1]} names {', '.join(sorted(used))}, which is renamed")
        guard = words[1] if word == "`ifndef" and len(words) > 1 else None


def rename(text, tokens, renamed, suffix):
    pieces = []
    last = 0
    for kind, word, start, end, where in tokens:
        if kind == "escaped" and word[1:] in renamed:
            raise CopyError(f"{where}: escaped identifier {word} cannot be renamed")
        if kind == "name" and word in renamed:
            pieces.append(text[last:start])
            pieces.append(word + suffix)
            last = end
    pieces.append(text[last:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description="Copy RTL files with every module and package renamed.")
    parser.add_argument("--suffix", default="_ref")
    parser.add_argument("--keep", action="append", default=[], metavar="CELL",
                        help="a cell instantiated by the files and shared by both designs")
    parser.add_argument("--out", required=True, help="folder of the copies and their list, files.f")
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    # READ AND FIND THE NAMES
    sources = []
    renamed = {}
    for path in options.files:
        with open(path) as source:
            text = source.read()
        tokens = tokenize(path, text)
        for name, where in defined_names(path, code(tokens)).items():
            if name in options.keep:
                raise CopyError(f"{where}: {name} is a shared cell, so its model must stay out of the copied files")
            if name in renamed:
                raise CopyError(f"{where}: {name} is defined twice, also at {renamed[name]}")
            renamed[name] = where
        sources.append((path, text, tokens))
    if not renamed:
        raise CopyError("no module or package found")

    # CHECK WHAT STAYS SHARED
    for path, text, tokens in sources:
        check_directives(path, text, code(tokens), renamed)
        for name, where in instantiated_names(code(tokens)):
            if name not in renamed and name not in options.keep:
                raise CopyError(f"{where}: {name} is neither defined in the copied files nor a shared cell (--keep)")

    # WRITE THE COPIES
    os.makedirs(options.out, exist_ok=True)
    copies = []
    for path, text, tokens in sources:
        stem, extension = os.path.splitext(os.path.basename(path))
        copy = os.path.join(options.out, stem + options.suffix + extension)
        if copy in copies:
            raise CopyError(f"{path}: a second file named {os.path.basename(path)}")
        with open(copy, "w") as output:
            output.write(rename(text, tokens, renamed, options.suffix))
        copies.append(copy)
    with open(os.path.join(options.out, "files.f"), "w") as listing:
        listing.write("".join(copy + "\n" for copy in copies))
    print(f"reference copy: {len(renamed)} modules and packages renamed with {options.suffix} in {len(copies)} files")


if __name__ == "__main__":
    try:
        main()
    except (CopyError, OSError) as error:
        sys.exit(f"FAIL: reference copy: {error}")
