#!/usr/bin/env python3
# ==========================================================================
# test_xde_model.py : known-answer tests of the reference model
# ==========================================================================

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xde_model as xde

# XDE_MODEL_FLIP=1 (or --flip) inverts the last bit of every expected value.
# Every test that compares against typed-in values must then fail.
FLIP = os.environ.get("XDE_MODEL_FLIP", "") == "1"


def known(text):
    value = bytearray.fromhex(text)
    if FLIP:
        value[-1] ^= 0x01
    return bytes(value)


# NIST SP 800-38B, appendix D.1: AES-128 key and example messages
CMAC_KEY = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
CMAC_MESSAGE = bytes.fromhex(
    "6bc1bee22e409f96e93d7e117393172a"
    "ae2d8a571e03ac9c9eb76fac45af8e51"
    "30c81c46a35ce411e5fbc1191a0a52ef"
    "f69f2445df4f9b17ad2b417be66c3710")


# --------------------------------------------------------------------------
# AES-128
# --------------------------------------------------------------------------

def test_sbox_example():
    # FIPS 197, section 5.1.1: SubBytes maps {53} to {ed}
    assert bytes([xde.SBOX[0x53]]) == known("ed")


def test_key_expansion():
    # FIPS 197, appendix A.1: expansion of a 128-bit cipher key
    round_keys = xde.expand_key(bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c"))
    assert len(round_keys) == 11
    assert round_keys[0] == known("2b7e151628aed2a6abf7158809cf4f3c")
    assert round_keys[1] == known("a0fafe1788542cb123a339392a6c7605")
    assert round_keys[10] == known("d014f9a8c9ee2589e13f0cc8b6630ca6")


def test_aes128_example():
    # FIPS 197, appendix C.1: AES-128 example vector
    key = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
    plaintext = bytes.fromhex("00112233445566778899aabbccddeeff")
    assert xde.aes128_encrypt(key, plaintext) == known("69c4e0d86a7b0430d8cdb78070b4c55a")


# --------------------------------------------------------------------------
# AES-CMAC
# --------------------------------------------------------------------------

def test_cmac_subkeys():
    # NIST SP 800-38B, appendix D.1: subkey generation
    assert xde.aes128_encrypt(CMAC_KEY, bytes(16)) == known("7df76b0c1ab899b33e42f047b91b546f")
    k1, k2 = xde.cmac_subkeys(CMAC_KEY)
    assert k1 == known("fbeed618357133667c85e08f7236a8de")
    assert k2 == known("f7ddac306ae266ccf90bc11ee46d513b")


def test_cmac_examples():
    # NIST SP 800-38B, appendix D.1: examples 1 to 4 (Mlen 0, 128, 320, 512)
    examples = [
        (0,  "bb1d6929e95937287fa37d129b756746"),
        (16, "070a16b46b4d4144f79bdd9dd04a287c"),
        (40, "dfa66747de9ae63030ca32611497c827"),
        (64, "51f0bebf7e3b9d92fc49741779363cfe"),
    ]
    for length, expected in examples:
        assert xde.cmac(CMAC_KEY, CMAC_MESSAGE[:length]) == known(expected), length


# --------------------------------------------------------------------------
# Line formats
# --------------------------------------------------------------------------

def test_line_blocks():
    nonce = 0x0123456789ABCDEF
    assert xde.counter_block(nonce, 0x7FFFFFF, 1) == known("0123456789abcdef07ffffff00000001")
    assert xde.address_block(nonce, 0x1000) == known("0123456789abcdef00001000ffffffff")


def test_line_round_trip():
    key_enc = bytes(range(16))
    key_mac = bytes(range(16, 32))
    nonce = 0xFEEDFACE00C0FFEE
    plaintext = bytes(range(0x40, 0x60))
    ciphertext, line_tag = xde.encrypt_line(key_enc, key_mac, nonce, 0x1000, plaintext)
    assert len(ciphertext) == 32 and len(line_tag) == 8
    assert xde.decrypt_line(key_enc, key_mac, nonce, 0x1000, ciphertext, line_tag) == plaintext

    # a wrong line address, ciphertext bit or tag bit must fail
    assert xde.decrypt_line(key_enc, key_mac, nonce, 0x1001, ciphertext, line_tag) is None
    flipped = bytes([ciphertext[0] ^ 1]) + ciphertext[1:]
    assert xde.decrypt_line(key_enc, key_mac, nonce, 0x1000, flipped, line_tag) is None
    bad_tag = line_tag[:7] + bytes([line_tag[7] ^ 0x80])
    assert xde.decrypt_line(key_enc, key_mac, nonce, 0x1000, ciphertext, bad_tag) is None


def test_beat_byte_order():
    beats = xde.expected_response(bytes(range(32)), xde.STATUS_GOOD)
    assert [beat.data.to_bytes(8, "big") for beat in beats] == [
        known("0706050403020100"), known("0f0e0d0c0b0a0908"),
        known("1716151413121110"), known("1f1e1d1c1b1a1918")]
    assert [(beat.last, beat.error) for beat in beats] == [(0, 0), (0, 0), (0, 0), (1, 0)]
    for status in (xde.STATUS_BAD_CIPHERTEXT, xde.STATUS_BAD_TAG):
        assert xde.expected_response(bytes(32), status) == [xde.Beat(0, 1, 1)]


# --------------------------------------------------------------------------
# Plain runner
# --------------------------------------------------------------------------

def main(argv):
    global FLIP
    if "--flip" in argv:
        FLIP = True

    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            frame = traceback.extract_tb(error.__traceback__)[-1]
            detail = f" ({error})" if str(error) else ""
            print(f"FAIL {name}: line {frame.lineno}: {frame.line}{detail}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
