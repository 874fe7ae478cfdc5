#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace kctb {

constexpr int LINKS = 12;
constexpr int LANES = 4;

// Command codes of the 80 Mb/s pair.
enum CommandCode {
  CMD_SYNC = 0x1,
  CMD_ORBIT_RESET = 0x2,
  CMD_CORE_RESET = 0x3,
  CMD_LINK_RX_RESET = 0x4,
  CMD_LINK_TX_RESET = 0x5,
  CMD_COUNTER_RESET = 0x6,
};

struct Command {
  long crossing = 0;  // crossing in which the command acts
  int code = 0;
  bool bad = false;
};

// A packet of the case as sent, for the checks that need no reference model.
struct SentPacket {
  int bx = 0;            // crossing number that the front end sent, Gray code decoded
  uint32_t record = 0;   // {column, row, hit map}, bits [21:1] of its record
  long end_symbol = 0;   // symbols of its link up to and including its last one
  bool error = false;    // code, CRC or range error
  bool cut = false;      // an error directly followed by a dead line
};

struct ClockLoss {
  long crossing = 0;
  long length = 0;
};

// Ten-bit codes of one link in send order; DEAD_SYMBOL holds the line low.
constexpr uint16_t DEAD_SYMBOL = 0xFFFF;

struct CaseFile {
  std::string path;
  int orbit_len = 3564;
  int comma_interval = 256;
  int sync_offset = 0;
  long crossings = 0;
  std::vector<uint16_t> symbols[LINKS];
  long packets[LINKS] = {};
  std::vector<SentPacket> sent[LINKS];
  std::vector<Command> commands;
  std::vector<ClockLoss> losses;

  bool load(const std::string& file_path, std::string& error);
};

uint64_t packet_bits(int bx_field, int column, int row, int hit_map, bool crc_error);
uint16_t command_bits(int code, int argument, bool bad);

}  // namespace kctb
