#!/usr/bin/env python3
# ==========================================================================
# xde_model.py : Bann-XDE line decryption reference model
# ==========================================================================

import argparse
import functools
import os
import sys
from dataclasses import dataclass

LINE_BITS = 27
ADDRESS_MASK = (1 << LINE_BITS) - 1
WINDOW_BLOCKS = 8192
WORDS_PER_BLOCK = 8

STATUS_GOOD = 0
STATUS_BAD_CIPHERTEXT = 1
STATUS_BAD_TAG = 2


# --------------------------------------------------------------------------
# AES-128
# --------------------------------------------------------------------------

def _xtime(value):
    value <<= 1
    return (value ^ 0x11B) if value & 0x100 else value


def _build_sbox():
    # exp and log tables over generator 0x03
    exp = [0] * 255
    log = [0] * 256
    value = 1
    for power in range(255):
        exp[power] = value
        log[value] = power
        value ^= _xtime(value)

    sbox = []
    for byte in range(256):
        inverse = exp[(255 - log[byte]) % 255] if byte else 0
        result = 0x63
        for shift in range(5):
            result ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox.append(result)
    return sbox


SBOX = _build_sbox()
XTIME = [_xtime(byte) for byte in range(256)]


def expand_key(key):
    """Return the 11 round keys of a 16-byte key, each as 16 bytes."""
    if len(key) != 16:
        raise ValueError("AES-128 key must be 16 bytes")
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    rcon = 1
    for i in range(4, 44):
        word = list(words[i - 1])
        if i % 4 == 0:
            word = [SBOX[b] for b in word[1:] + word[:1]]
            word[0] ^= rcon
            rcon = XTIME[rcon]
        words.append([a ^ b for a, b in zip(words[i - 4], word)])
    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(11)]


@functools.lru_cache(maxsize=64)
def _round_keys(key):
    return expand_key(key)


def aes128_encrypt(key, block):
    """Encrypt one 16-byte block. Byte i of the state is row i % 4, column i // 4."""
    round_keys = _round_keys(bytes(key))
    state = [a ^ b for a, b in zip(block, round_keys[0])]

    for round_index in range(1, 11):
        # SubBytes and ShiftRows
        state = [SBOX[state[(row + 4 * (column + row)) % 16]]
                 for column in range(4) for row in range(4)]

        # MixColumns
        if round_index != 10:
            mixed = []
            for column in range(4):
                a0, a1, a2, a3 = state[4 * column:4 * column + 4]
                total = a0 ^ a1 ^ a2 ^ a3
                mixed += [a0 ^ total ^ XTIME[a0 ^ a1],
                          a1 ^ total ^ XTIME[a1 ^ a2],
                          a2 ^ total ^ XTIME[a2 ^ a3],
                          a3 ^ total ^ XTIME[a3 ^ a0]]
            state = mixed

        # AddRoundKey
        state = [a ^ b for a, b in zip(state, round_keys[round_index])]

    return bytes(state)


# --------------------------------------------------------------------------
# AES-CMAC
# --------------------------------------------------------------------------

def _xor(left, right):
    return bytes(a ^ b for a, b in zip(left, right))


def dbl(block):
    value = int.from_bytes(block, "big") << 1
    if value >> 128:
        value ^= (1 << 128) | 0x87
    return value.to_bytes(16, "big")


def cmac_subkeys(key):
    k1 = dbl(aes128_encrypt(key, bytes(16)))
    return k1, dbl(k1)


def cmac(key, message):
    k1, k2 = cmac_subkeys(key)
    count = max(1, (len(message) + 15) // 16)
    last = message[16 * (count - 1):]
    if len(last) == 16:
        last = _xor(last, k1)
    else:
        last = _xor(last + b"\x80" + bytes(15 - len(last)), k2)

    chain = bytes(16)
    for index in range(count - 1):
        chain = aes128_encrypt(key, _xor(chain, message[16 * index:16 * index + 16]))
    return aes128_encrypt(key, _xor(chain, last))


# --------------------------------------------------------------------------
# Line blocks, keystream and tag
# --------------------------------------------------------------------------

def counter_block(nonce, line, index):
    return (nonce.to_bytes(8, "big") + (line & ADDRESS_MASK).to_bytes(4, "big")
            + index.to_bytes(4, "big"))


def address_block(nonce, line):
    return counter_block(nonce, line, 0xFFFFFFFF)


def keystream(key_enc, nonce, line):
    return (aes128_encrypt(key_enc, counter_block(nonce, line, 0)),
            aes128_encrypt(key_enc, counter_block(nonce, line, 1)))


def tag(key_mac, nonce, line, c0, c1):
    return cmac(key_mac, address_block(nonce, line) + c0 + c1)[:8]


def encrypt_line(key_enc, key_mac, nonce, line, plaintext):
    """Return (ciphertext, tag) of a 32-byte plaintext line."""
    s0, s1 = keystream(key_enc, nonce, line)
    ciphertext = _xor(plaintext, s0 + s1)
    return ciphertext, tag(key_mac, nonce, line, ciphertext[:16], ciphertext[16:])


def decrypt_line(key_enc, key_mac, nonce, line, ciphertext, stored_tag):
    """Return the plaintext, or None when the stored tag does not match."""
    c0, c1 = ciphertext[:16], ciphertext[16:]
    if tag(key_mac, nonce, line, c0, c1) != bytes(stored_tag):
        return None
    s0, s1 = keystream(key_enc, nonce, line)
    return _xor(ciphertext, s0 + s1)


# --------------------------------------------------------------------------
# Refill response
# --------------------------------------------------------------------------

@dataclass(frozen=True)
class Beat:
    data: int
    last: int
    error: int

    def __str__(self):
        return f"data {self.data:016x} last {self.last} error {self.error}"


ERROR_BEAT = Beat(0, 1, 1)


def line_beats(plaintext):
    return [Beat(int.from_bytes(plaintext[8 * k:8 * k + 8], "little"), int(k == 3), 0)
            for k in range(4)]


def expected_response(plaintext, status):
    """Beats of the response to a line of the given status."""
    return line_beats(plaintext) if status == STATUS_GOOD else [ERROR_BEAT]


# --------------------------------------------------------------------------
# Images and the flash window
# --------------------------------------------------------------------------

@dataclass(frozen=True)
class Image:
    key_enc: bytes
    key_mac: bytes
    nonce: int
    data_base: int
    tag_base: int
    first_line: int
    line_count: int
    extra_first: int = 0
    extra_count: int = 0

    def params_words(self):
        words = [int.from_bytes(self.key_enc[4 * i:4 * i + 4], "big") for i in range(4)]
        words += [int.from_bytes(self.key_mac[4 * i:4 * i + 4], "big") for i in range(4)]
        words += [self.nonce >> 32, self.nonce & 0xFFFFFFFF,
                  self.data_base, self.tag_base, self.first_line, self.line_count,
                  self.extra_first, self.extra_count]
        return words

    @classmethod
    def from_params_words(cls, words):
        return cls(key_enc=b"".join(w.to_bytes(4, "big") for w in words[0:4]),
                   key_mac=b"".join(w.to_bytes(4, "big") for w in words[4:8]),
                   nonce=(words[8] << 32) | words[9],
                   data_base=words[10], tag_base=words[11],
                   first_line=words[12], line_count=words[13],
                   extra_first=words[14], extra_count=words[15])

    def lines(self):
        return (list(range(self.first_line, self.first_line + self.line_count))
                + list(range(self.extra_first, self.extra_first + self.extra_count)))

    def data_block(self, line):
        return (self.data_base + line) & ADDRESS_MASK

    def tag_block(self, line):
        return (self.tag_base + (line >> 2)) & ADDRESS_MASK


def block_words(block):
    return [int.from_bytes(block[4 * k:4 * k + 4], "little") for k in range(WORDS_PER_BLOCK)]


def read_block(window, address):
    start = WORDS_PER_BLOCK * (address % WINDOW_BLOCKS)
    return b"".join(w.to_bytes(4, "little") for w in window[start:start + WORDS_PER_BLOCK])


def refill_response(window, image, line):
    """Response of the block to a request for a line, read from the flash window."""
    ciphertext = read_block(window, image.data_block(line))
    slot = 8 * (line & 3)
    stored_tag = read_block(window, image.tag_block(line))[slot:slot + 8]
    plaintext = decrypt_line(image.key_enc, image.key_mac, image.nonce, line,
                             ciphertext, stored_tag)
    return [ERROR_BEAT] if plaintext is None else line_beats(plaintext)


def read_hex(path):
    words = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("//", 1)[0].strip()
            if not text:
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex word: {text!r}") from None
    return words


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main(argv=None):
    default_cases = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                 os.pardir, "tests", "cases")
    parser = argparse.ArgumentParser(
        description="Print the expected refill response of one line of a test image.")
    parser.add_argument("--image", choices=["a", "b"], required=True)
    parser.add_argument("--line", type=lambda text: int(text, 0), required=True,
                        help="line address L, e.g. 0x1000")
    parser.add_argument("--cases", default=default_cases,
                        help="folder holding flash.hex and params.hex")
    args = parser.parse_args(argv)

    params = read_hex(os.path.join(args.cases, "params.hex"))
    window = read_hex(os.path.join(args.cases, "flash.hex"))
    if len(params) != 32 or len(window) != WINDOW_BLOCKS * WORDS_PER_BLOCK:
        parser.error(f"unexpected file sizes in {args.cases}")
    offset = 0 if args.image == "a" else 16
    image = Image.from_params_words(params[offset:offset + 16])

    if args.line not in image.lines():
        print(f"note: line {args.line:#x} is outside image {args.image}", file=sys.stderr)
    for index, beat in enumerate(refill_response(window, image, args.line)):
        print(f"beat {index} {beat}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
