"""Writes each routed net of a DEF file from one end of its wiring outward.

The DEF reader of OpenROAD joins a routing statement to a net's wiring only where an earlier
statement of the net has placed the statement's first point. The router's DEF lists a net's
statements by layer, and on one net of a large top the reader left a Metal2 segment that ends
on a junction apart from the segments that start there, so the extraction of the DEF split a
net that the router's database holds in one piece. This rewrites the statements of every net
in the order of a walk over their shared points, turning a segment round where its other end
is the one already placed. Shapes, layers, vias and patches are kept as they are.
"""

import argparse
import re
import sys

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
VIA_NAME = re.compile(r"^Via(\d)_")
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Statement:
    def __init__(self, text):
        self.text = text
        tokens = text.split()
        self.layer = tokens[0]
        self.taper = "TAPER" in tokens[1:2]
        points = re.findall(POINT, text)
        if not points or re.search(r"\(\s*\S+\s+\S+\s+\S+\s*\)", text.split("RECT")[0]):
            raise ValueError(f"unexpected routing statement: {text}")
        first = (int(points[0][0]), int(points[0][1]))
        if "RECT" in tokens:
            self.kind = "patch"
            self.points = [first]
            self.layers = [self.layer]
        elif len(points) == 1:
            self.kind = "via"
            self.points = [first]
            match = VIA_NAME.match(tokens[-1])
            if not match or int(match.group(1)) >= len(ROUTING_LAYERS):
                raise ValueError(f"unknown via in: {text}")
            level = int(match.group(1))
            self.layers = ROUTING_LAYERS[level - 1:level + 1]
        elif len(points) == 2 and not re.search(r"\)\s+[A-Za-z]", text):
            self.kind = "wire"
            x = first[0] if points[1][0] == "*" else int(points[1][0])
            y = first[1] if points[1][1] == "*" else int(points[1][1])
            self.points = [first, (x, y)]
            self.layers = [self.layer]
        else:
            raise ValueError(f"unexpected routing statement: {text}")

    def written(self, reverse):
        if not reverse:
            return self.text
        (x1, y1), (x2, y2) = self.points
        end = f"( {x1} * )" if y1 == y2 else f"( * {y1} )" if x1 == x2 else f"( {x1} {y1} )"
        taper = " TAPER" if self.taper else ""
        return f"{self.layer}{taper} ( {x2} {y2} ) {end}"


def walk(statements):
    placed = set()
    order = []
    left = list(range(len(statements)))

    def place(index, reverse):
        statement = statements[index]
        for layer in statement.layers:
            for point in statement.points:
                placed.add((layer, point))
        order.append(statement.written(reverse))

    place(left.pop(0), False)
    progress = True
    while left and progress:
        progress = False
        for index in list(left):
            statement = statements[index]
            if statement.kind == "wire":
                start, end = statement.points
                if (statement.layer, start) in placed:
                    place(index, False)
                elif (statement.layer, end) in placed:
                    place(index, True)
                else:
                    continue
            elif not any((layer, statement.points[0]) in placed for layer in statement.layers):
                continue
            else:
                place(index, False)
            left.remove(index)
            progress = True
    unplaced = len(left)
    order.extend(statements[index].text for index in left)
    return order, unplaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    with open(args.def_file) as source:
        lines = source.read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        stop = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        print("wire order: FAIL, no NETS section")
        return 1

    written = lines[:start + 1]
    nets = 0
    statements_total = 0
    apart = 0
    index = start + 1
    while index < stop:
        line = lines[index]
        if "+ ROUTED" not in line:
            written.append(line)
            index += 1
            continue
        indent = line[:line.index("+ ROUTED")]
        texts = [line.split("+ ROUTED", 1)[1].strip()]
        while not texts[-1].endswith(";"):
            index += 1
            follow = lines[index].strip()
            if not follow.startswith("NEW "):
                print(f"wire order: FAIL, line {index + 1} is not a routing statement: {follow}")
                return 1
            texts.append(follow[4:].strip())
        texts[-1] = texts[-1][:-1].strip()
        statements = [Statement(text) for text in texts]
        order, unplaced = walk(statements)
        nets += 1
        statements_total += len(statements)
        apart += unplaced
        written.append(f"{indent}+ ROUTED {order[0]}")
        written.extend(f"{indent}NEW {text}" for text in order[1:])
        written[-1] += " ;"
        index += 1
    written.extend(lines[stop:])

    with open(args.def_file, "w") as target:
        target.write("\n".join(written))
    print(f"wire order: {nets} nets, {statements_total} statements, {apart} statements joined to no earlier point")
    return 0


if __name__ == "__main__":
    sys.exit(main())
