#!/usr/bin/env python3
"""Known answers for the reference model's self-test, from an independent implementation.

AES comes from the Python cryptography package; the GF(2^32) product and the line hash are
written here bit by bit, straight from the definitions in the interface specification.
"""
import random

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

POLY = (1 << 32) | 0x8D
MASK32 = (1 << 32) - 1


def aes(key, block):
    encryptor = Cipher(algorithms.AES(key.to_bytes(16, "big")), modes.ECB()).encryptor()
    return int.from_bytes(encryptor.update(block.to_bytes(16, "big")) + encryptor.finalize(), "big")


def gf_mul(a, b):
    product = 0
    for i in range(32):
        if (b >> i) & 1:
            product ^= a << i
    for i in range(63, 31, -1):
        if (product >> i) & 1:
            product ^= POLY << (i - 32)
    return product


def gf_pow(h, n):
    result = 1
    for _ in range(n):
        result = gf_mul(result, h)
    return result


def counter_block(addr, ctr, index):
    return (addr << 88) | (ctr << 56) | index


def line_vector(enc, mac, h, addr, ctr, plain):
    stream = 0
    for i in range(4):
        stream |= aes(enc, counter_block(addr, ctr, i)) << (128 * i)
    cipher = plain ^ stream
    digest = 0
    for j in range(16):
        digest ^= gf_mul((cipher >> (32 * j)) & MASK32, gf_pow(h, 16 - j))
    pad = aes(mac, counter_block(addr, ctr, 4)) & MASK32
    return cipher, digest ^ pad


def main():
    rng = random.Random(20)
    print("// GF(2^32) products")
    for _ in range(4):
        a, b = rng.getrandbits(32), rng.getrandbits(32)
        print(f"32'h{a:08x} 32'h{b:08x} -> 32'h{gf_mul(a, b):08x}")
    print("// lines")
    for _ in range(2):
        enc, mac = rng.getrandbits(128), rng.getrandbits(128)
        h = rng.getrandbits(32)
        addr, ctr = rng.getrandbits(40), rng.getrandbits(32)
        plain = rng.getrandbits(512)
        cipher, tag = line_vector(enc, mac, h, addr, ctr, plain)
        print(f"enc 128'h{enc:032x}\nmac 128'h{mac:032x}\nh 32'h{h:08x}\naddr 40'h{addr:010x}\nctr 32'h{ctr:08x}")
        print(f"plain 512'h{plain:0128x}\ncipher 512'h{cipher:0128x}\ntag 32'h{tag:08x}")


if __name__ == "__main__":
    main()
