#!/usr/bin/env python3
import argparse
import re
import sys


def read_chain(path, chain):
    members = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if int(fields[0]) == chain:
                members.append(fields[2])
    return members


def instance_tokens(name):
    plain = name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")
    tokens = [re.escape("\\" + plain + " "), re.escape("\\" + name + " ")]
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        tokens.insert(0, re.escape(plain) + r"(?=[\s(])")
    return tokens


def find_si(text, name):
    for token in instance_tokens(name):
        match = re.search(r"^\s*SDF\w+\s+" + token + r"\s*\(", text, re.M)
        if match:
            break
    else:
        sys.exit(f"instance {name} not found as a scan flop in the netlist")
    end = text.index(");", match.end())
    pin = re.compile(r"\.SI\(\s*(\\\S+\s|[^)\s]+)\s*\)")
    found = pin.search(text, match.end(), end + 2)
    if not found:
        sys.exit(f"instance {name} has no SI connection")
    return found.start(1), found.end(1), found.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    args = parser.parse_args()

    members = read_chain(args.chains, args.chain)
    if len(members) < 3:
        sys.exit(f"chain {args.chain} has {len(members)} flops in {args.chains}")
    position = len(members) // 2
    text = open(args.netlist).read()

    # The flop in mid-chain takes its predecessor's SI net, so the chain loses one stage and its
    # output parity flips.
    _, _, upstream = find_si(text, members[position - 1])
    start, end, _ = find_si(text, members[position])
    with open(args.output, "w") as output:
        output.write(text[:start] + upstream + text[end:])
    print(f"chain {args.chain}: {members[position]} (position {position}) now bypasses {members[position - 1]}")


if __name__ == "__main__":
    main()
