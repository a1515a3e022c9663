"""Two stimulus files must agree line by line, except for CONFIG reads whose values differ in bit 5 alone."""

import sys

CONFIG = range(0x0040, 0x0040 + 48)


def differs_in_clip_hold(released, patched):
    old, new = released.split(), patched.split()
    if len(old) != 3 or len(new) != 3 or old[0] != 'Q' or new[0] != 'Q' or old[1] != new[1]:
        return False
    return int(old[1], 16) in CONFIG and int(old[2], 16) ^ int(new[2], 16) == 0x0020


def main():
    with open(sys.argv[1]) as released, open(sys.argv[2]) as patched:
        old, new = released.read().splitlines(), patched.read().splitlines()
    if len(old) != len(new):
        print(f"{sys.argv[2]}: {len(new)} lines, {sys.argv[1]} has {len(old)}")
        return 1
    wrong = [number for number, (a, b) in enumerate(zip(old, new), 1) if a != b and not differs_in_clip_hold(a, b)]
    reads = sum(a != b for a, b in zip(old, new)) - len(wrong)
    for number in wrong[:5]:
        print(f"line {number}: {old[number - 1]!r} against {new[number - 1]!r}")
    print(f"{sys.argv[2]}: {reads} CONFIG reads differ in bit 5, {len(wrong)} other lines differ")
    return 1 if wrong else 0


if __name__ == '__main__':
    sys.exit(main())
