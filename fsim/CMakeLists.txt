cmake_minimum_required(VERSION 3.16)
project(fsim CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS OFF)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
set(CMAKE_CXX_FLAGS_RELEASE "-O2")

find_package(ZLIB REQUIRED)
find_package(Threads REQUIRED)

add_executable(fsim
  src/main.cpp
  src/expr.cpp
  src/liberty.cpp
  src/verilog.cpp
  src/settings.cpp
  src/scandef.cpp
  src/design.cpp
  src/faults.cpp
  src/sim.cpp
)
target_compile_options(fsim PRIVATE -Wall -Wextra -Wno-unused-parameter)
target_link_libraries(fsim PRIVATE ZLIB::ZLIB Threads::Threads)
