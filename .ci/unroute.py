#!/usr/bin/env python3
"""Copies a routed DEF with the wires of its first routed signal net left out."""
import sys


def main(source, target):
    in_nets = False
    done = False
    skipping = False
    dropped = None
    with open(source) as src, open(target, "w") as out:
        for line in src:
            word = line.split()[:1]
            if word == ["NETS"]:
                in_nets = True
            elif word == ["END"] and line.split()[1:2] == ["NETS"]:
                in_nets = False
            if skipping:
                if word == ["NEW"]:
                    if line.rstrip().endswith(";"):
                        out.write("      ;\n")
                        skipping = False
                        done = True
                    continue
                skipping = False
                done = True
            if in_nets and not done and word == ["+"] and line.split()[1:2] == ["ROUTED"]:
                dropped = current
                skipping = True
                if line.rstrip().endswith(";"):
                    out.write("      ;\n")
                    skipping = False
                    done = True
                continue
            if in_nets and word == ["-"]:
                current = line.split()[1]
            out.write(line)
    if dropped is None:
        sys.exit(f"unroute.py: no routed net in {source}")
    print(f"wires of {dropped} left out")


if __name__ == "__main__":
    main(*sys.argv[1:3])
