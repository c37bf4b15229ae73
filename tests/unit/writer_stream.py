import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import framing

BURSTS = 4
PAYLOAD_WORDS = 40


def main():
    words = []
    for tag in range(BURSTS):
        payload = [((tag << 8) + index) * 0x00010003 & 0xFFFFFFFF for index in range(PAYLOAD_WORDS)]
        words += framing.burst_packet(tag, 0, payload)
    Path(sys.argv[1]).write_text("".join(f"{word:08x}\n" for word in words))


if __name__ == "__main__":
    main()
